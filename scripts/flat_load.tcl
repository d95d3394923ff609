proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  foreach file $::env($name) {
    if {![file readable $file]} { fail "$name: $file is missing" }
  }
  return $::env($name)
}

proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { fail "$command: $message" }
  return $text
}

set liberty [required FLAT_LIBERTY]
set netlists [required FLAT_NETLISTS]
set top_spef [required FLAT_TOP_SPEF]
set partition_spef [required FLAT_PARTITION_SPEF]
set boundary_spef [required FLAT_BOUNDARY_SPEF]
set sdc [required FLAT_SDC]
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)

# cells, macros and both netlists
foreach file $liberty { read_liberty $file }
foreach file $netlists { read_verilog $file }
link_design $top

# fill and tap cells have no Liberty and no connection, and every other cell needs its view
set boxes {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf] || [$cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  } else {
    incr physical
  }
}
if {[llength $boxes]} { fail "[llength $boxes] connected instances have no Liberty cell, first [lrange $boxes 0 4]" }
puts "cells without a Liberty view and without connections (fill, taps): $physical"

# partition instances
set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
set expected $::env(FLAT_PARTITION_COUNT)
if {[llength $instances] != $expected} { fail "[llength $instances] instances of $partition, not $expected" }
foreach instance $instances {
  if {[[get_cells $instance] is_leaf]} { fail "$instance is a leaf cell, not the partition's netlist" }
}
puts "partition instances: $instances"

# parasitics
# the partition's SPEF covers its inner nets, and the boundary SPEF then replaces every net that crosses
# into an instance by one network of both halves
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
read_spef $boundary_spef

set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation could not be read"
}
# an output that drives nothing (the tree builder's dummy loads) has no wire to annotate
set open_outputs 0
set listed [lrange [split $annotation \n] 1 $unannotated]
foreach name $listed {
  set pin [get_pins -quiet [string trim $name]]
  if {[llength $pin] != 1} continue
  set net [$pin net]
  set leaves 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_leaf]} { incr leaves }
    }
    $pins finish
  }
  if {$leaves < 2} {
    incr open_outputs
    incr unannotated -1
  }
}
puts "drivers without parasitics $unannotated, partly annotated $partial, open outputs $open_outputs"
if {$unannotated || $partial} {
  puts [string range $annotation 0 2000]
  fail "$unannotated drivers without parasitics, $partial partly annotated"
}

# constraints with the clock tree built
set ::clock_tree_built 1
source $sdc

# on-chip variation
# set again after the constraints, so that the figures here do not rest on them
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach name $::env(FLAT_TYPICAL_CELLS) {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} { fail "no Liberty cell $name" }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# a shorter period, only to see the check fail
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
  foreach clock [all_clocks] {
    create_clock -name [get_name $clock] -period $::env(FLAT_PERIOD) [get_property $clock sources]
    puts "clock [get_name $clock] period set to $::env(FLAT_PERIOD) ns"
  }
}
