set block [ord::get_db_block]

# extract each corner in a session of its own, because extract_parasitics in this session leaves data that
# stops the detailed router (DRT-1010)
proc eco_parasitics {odb} {
  file mkdir $::env(OBJECTS_DIR)
  foreach corner $::env(CORNERS) {
    set spef $::env(OBJECTS_DIR)/eco_[file rootname [file tail $odb]]_$corner.spef
    exec env EXTRACT_ODB=$odb EXTRACT_RULES=$::env(ECO_RULES_$corner) EXTRACT_TECH_LEF=$::env(ECO_TECH_LEF) \
      EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit \
      $::env(PROJECT_ROOT)/scripts/flat_extract.tcl >& $::env(LOG_DIR)/6_1_eco_extract_$corner.log
    read_spef -corner $corner $spef
  }
}

proc eco_report {stage} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 9401 [format "eco %s: %s worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  utl::info FLW 9402 [format "eco %s: %d slew, %d capacitance, %d setup and %d hold violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::endpoint_violation_count max] \
    [sta::endpoint_violation_count min]]
  set report $::env(REPORTS_DIR)/6_eco_$stage.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
}

# cell, pin and place of each signal net's pins
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# as routed
eco_parasitics $::env(RESULTS_DIR)/5_route.odb
eco_report before
set routed_pins [eco_net_pins $block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}

# fillers out, global routing as in the route stage
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
    lappend filler_masters [$master getName]
  }
}
remove_fillers
source $::env(EDGE_UNIT_FLOW)/grt_layers.tcl
global_route -start_incremental

# repair at both corners
set_dont_use $::env(DONT_USE_CELLS)

# buffers on register outputs over 0.9 ns (the constraints' 1 ns less the repair margin)
set registers [all_registers -cells]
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
repair_timing -setup -setup_margin 0.1

# a second pass for drivers whose loads setup repair made larger
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05

# registers and clock gates go back to their routed size, because a new master on one would reroute its clock,
# reset and scan enable nets as well
set restored 0
foreach cell $registers {
  set name [get_full_name $cell]
  if {[dict exists $routed_cells $name] && [get_property $cell ref_name] ne [dict get $routed_cells $name]} {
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

# legalize new and resized cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
      && [dict get $routed_cells $name] eq [[$inst getMaster] getName]} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 9403 "eco: [llength $held] cells held, [expr {[llength [$block getInsts]] - [llength $held]}] others"

# nets whose pins changed, moved or were resized
# route the nets of ECO_REROUTE_PINS again too, because in any new session the router stops on those pins
# (DRT-1231, a pin without access point), with or without the patch
set reroute {}
foreach name $::env(ECO_REROUTE_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: no pin $name in ECO_REROUTE_PINS"
  }
  lappend reroute [[[sta::sta_to_db_pin $pin] getNet] getName]
}
set rerouted {}
dict for {name pins} [eco_net_pins $block] {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins && $name ni $reroute} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set stream [open $::env(REPORTS_DIR)/6_eco_nets.rpt w]
puts $stream [join $rerouted \n]
close $stream
utl::info FLW 9404 "eco: [llength $rerouted] nets routed again"
global_route -end_incremental
eco_detailed_route

# antennas on the new wires
# repair without a margin, because the flow's 30% put 80 diodes on 52 nets for 2 violations and took a clock
# gate's enable over the slew limit
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_detailed_route
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $filler_masters
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# after the patch
eco_parasitics $::env(RESULTS_DIR)/6_1_fill.odb
eco_report after
