# repair at both corners
set_dont_use $::env(DONT_USE_CELLS)

# the partition's clock tree trimmed on the extracted parasitics in the first round, ahead of repair, so that
# repair times the new arrivals; every net is then routed again, and the next round's extraction measures the trim
# A second trim on the rerouted layout resized 489 cells again (r7a), so the trim runs once.
set ::eco_clock_trimmed {}
if {$::eco_round == 1 && [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
  set ::eco_reroute_all [expr {[llength $::eco_clock_trimmed] > 0}]
}

# drivers of pins over the slew limit as extracted
# Design repair reads placement estimates for the nets it changes and saw nothing to do on an o221ai_1 whose two
# loads read 1.092 ns at ss as extracted, through three rounds (release 1.3), so before it each driver of a pin
# over 0.95 ns (the constraints' 1 ns less a margin) takes the next drive strength of its cell, registers aside.
set registers [all_registers -cells]
set sized {}
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if {$slew <= 0.95} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {$cell in $registers || $name in $sized || ![regexp {^(.*_)([0-9]+)$} [get_property $cell ref_name] -> base size]} {
    continue
  }
  foreach larger {2 4 8 12 16} {
    set master [get_lib_cells -quiet */$base$larger]
    if {$larger > $size && [llength $master] && ![get_property [lindex $master 0] dont_use]} {
      replace_cell $cell [lindex $master 0]
      lappend sized $name
      utl::info FLW 9417 "eco: [get_full_name $pin] at [format %.3f $slew] ns, $name up to $base$larger"
      break
    }
  }
}
eco_repair_parasitics

# nets that the last round's diodes did not mend
foreach name $::eco_antenna_nets {
  eco_antenna_buffer $name
}

# buffers on register outputs over 0.9 ns (the constraints' 1 ns less the repair margin)
# report and skip the nets where insert_buffer stops with RSZ-3006 (a load it takes for dont_touch)
proc buffer_register_outputs {registers} {
  foreach pin [get_pins -of_objects $registers -filter "direction == output"] {
    if {[get_property $pin slew_max] > 0.9} {
      set net [get_nets -of_objects $pin]
      if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -buffer_name eco_buffer -net_name eco_net}]} {
        utl::warn FLW 9405 "eco: no buffer on [get_full_name $net] (RSZ-3006)"
      }
    }
  }
}
buffer_register_outputs $registers

repair_design -slew_margin 10 -cap_margin 10
set cells_before_setup [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]]
repair_timing -setup -setup_margin 0.1

# a second pass for drivers whose loads setup repair made larger
# Where setup repair changed no cell, the pass has no new work, and a stop on a stale global route (RSZ-0074) is
# only reported. The top's third round of release 1.2 stopped so on a three-pin net that the first pass had taken.
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  set cells_after_setup [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]]
  if {![string match *RSZ-0074* $message] || $cells_after_setup ne $cells_before_setup} {
    error $message
  }
  utl::warn FLW 9414 "eco: second design repair stopped on a stale global route after a setup repair that changed nothing"
}
repair_timing -hold -hold_margin 0.05

# registers and clock gates go back to their routed size, because a new master on one would reroute its clock,
# reset and scan enable nets as well; the clock trim's gates keep their new size
set restored 0
foreach cell $registers {
  set name [get_full_name $cell]
  if {$name ni $::eco_clock_trimmed && [dict exists $routed_cells $name] && [get_property $cell ref_name] ne [dict get $routed_cells $name]} {
    replace_cell $cell [lindex [get_lib_cells */[dict get $routed_cells $name]] 0]
    incr restored
  }
}
utl::info FLW 9404 "eco: $restored registers back to their routed size"
buffer_register_outputs $registers

# long wires
# add a buffer halfway along the wire, because the resizer gives the nets it changes no wire and leaves a
# driver at its largest size on a long wire over the limit
set dbu [ord::dbu_to_microns 1]
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[get_property $pin slew_max] <= 0.9 || [get_cells -of_objects $pin] in $registers} {
    continue
  }
  set net [get_nets -of_objects $pin]
  # clock nets are the clock ECO's, since a buf_4 on a rib net took its leaves to 2.4 ns (r8c)
  set db_net [[sta::sta_to_db_pin $pin] getNet]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    continue
  }
  set points {}
  foreach end [list $pin {*}[get_pins -of_objects $net -filter "direction == input"]] {
    set box [[[sta::sta_to_db_pin $end] getInst] getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x 0
  set y 0
  foreach {load_x load_y} [lrange $points 2 end] {
    incr x $load_x
    incr y $load_y
  }
  set loads [expr {[llength $points] / 2 - 1}]
  if {$loads == 0} {
    continue
  }
  set x [expr {$dbu * ([lindex $points 0] + $x / $loads) / 2}]
  set y [expr {$dbu * ([lindex $points 1] + $y / $loads) / 2}]
  if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -location [list $x $y] -buffer_name eco_buffer \
      -net_name eco_net}]} {
    utl::warn FLW 9405 "eco: no buffer on [get_full_name $net] (RSZ-3006)"
  }
}
eco_report repaired

