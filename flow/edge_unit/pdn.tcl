# vccd1 and vssd1 as in the SRAM and PHY, so that the top connects one net of each
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# met4 straps as supply pins under the top's met5 straps
define_pdn_grid -name edge_unit_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid edge_unit_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid edge_unit_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid edge_unit_grid -layers {met1 met4}
