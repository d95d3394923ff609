gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set group 0
foreach pattern $::env(IMAGE_GROUPS) {
  select -type Inst -name $pattern -highlight $group
  incr group
}
gui::clear_selections
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
