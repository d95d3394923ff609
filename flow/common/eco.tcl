set block [ord::get_db_block]

source $::env(COMMON_FLOW)/eco_procs.tcl

eco_rename_nets

# extract a copy with the new names, because 5_route.odb still has the old ones and read_spef here would find no
# parasitics for the renamed nets, which then read as having no wire
set source_odb $::env(OBJECTS_DIR)/5_route_renamed.odb
write_db $source_odb

# each round measures the layout that the one before wrote, up to ECO_ROUNDS
for {set ::eco_round 1} {$::eco_round <= $::env(ECO_ROUNDS)} {incr ::eco_round} {
  # as routed, or as the round before left it
  if {$::eco_round == 1} {
    set unannotated [eco_parasitics $source_odb]
    if {[llength $unannotated]} {
      utl::error FLW 9416 "eco: [llength $unannotated] routed nets without parasitics after the first extraction,\
        first [lrange $unannotated 0 4]"
    }
    eco_report "before round 1"
  }
  # the level's edit script sets eco_again when its edits need a round of their own after this one, and
  # eco_reroute_all when every net is to be routed again
  set ::eco_again 0
  set ::eco_reroute_all 0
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
  if {$::env(ECO_GRT_TCL) ne ""} {
    source $::env(ECO_GRT_TCL)
  }
  global_route -start_incremental

  # level's own edits
  if {![info exists ::eco_antenna_nets]} {
    set ::eco_antenna_nets {}
  }
  source $::env(ECO_EDIT_TCL)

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
  # names as the database spells them, with the escapes of the netlist's bus brackets
  foreach name $::env(ECO_REROUTE_PINS) {
    set inst [$block findInst [file dirname $name]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no connected pin $name in ECO_REROUTE_PINS"
    }
    lappend reroute [[$iterm getNet] getName]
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
  # after an edit script that resized many clock cells, every net but the clock nets whose pins stayed is routed
  # again from a new global route, because routing only the changed nets after the partition's clock trim left 1,931
  # shorts that the detailed router did not clear (r7a, the rerouted leaf nets against the flops' pins and wires
  # that stayed), and the clock nets keep their timing where their wires stay
  if {$::eco_reroute_all} {
    set destroyed 0
    set changed [dict create]
    foreach name $rerouted {
      dict set changed $name 1
    }
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} {
        continue
      }
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::info FLW 9418 "eco: every net but the unchanged clock nets routed again ($destroyed wires removed)"
    global_route -congestion_iterations 30
  }
  eco_detailed_route

  # antennas on the new wires
  # repair without a margin, because the flow's 30% put 80 diodes on 52 nets for 2 violations and took a clock
  # gate's enable over the slew limit
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_detailed_route
  }
  # a net that three repairs leave over the ratio gets a buffer halfway in the next round (r8: a 800 um scan net
  # on met5 still broke the rule with 46 diodes)
  set ::eco_antenna_nets {}
  if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]} {
    set stream [open $::env(REPORTS_DIR)/6_eco_antennas.log]
    foreach {- name} [regexp -all -line -inline {^Net: (\S+)} [read $stream]] {
      lappend ::eco_antenna_nets $name
    }
    close $stream
    set ::eco_again 1
    utl::warn FLW 9409 "eco: [llength $::eco_antenna_nets] nets still break an antenna rule: $::eco_antenna_nets"
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }

  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  set source_odb $::env(RESULTS_DIR)/6_1_fill.odb

  # after the patch; another round only where a violation is left
  eco_parasitics $source_odb
  eco_report "after round $::eco_round"
  if {!$::eco_again && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] == 0} {
    break
  }
}
