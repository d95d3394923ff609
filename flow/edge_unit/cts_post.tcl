# tree trimmed to one flop arrival at the slow corner, derates left out
# Each trimmed cell is a unit with a list of choices (sizes and a move towards its driver) and a table of the delay
# from its input to the mean arrival at its flops. The leaves and the clock gates and free buffers are first set to
# one delay each, the level 2 drivers then bring every group's mean to one arrival, and the units below take out
# what is left, all on the same tables.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach derate {-early -late} {
  set_timing_derate $derate 1.0 -cell_delay
  set_timing_derate $derate 1.0 -net_delay
}
set buffer_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
# sdlclkp_1 and a clkbuf_4 on level 2 move by tens of picoseconds with a few microns of legalization
set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2}
set branch_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}

# 0.20 ns at ss keeps the flops' clock pins under 0.15 ns at tt, and global-route parasitics add up to 0.03 ns
# to placement's; the inner nets reach only gate and buffer inputs
set ::flop_slew_limit 0.17
set ::inner_slew_limit 0.50

# choices within this of the best error count as equal, and the one with the smaller cells is taken
set ::tolerance 0.004
set ::trim_parasitics placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc max_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc net_loads {net} {
  return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}

proc sta_cell {inst} {
  return [get_cells [$inst getName]]
}

proc input_pin {inst name} {
  return [get_pins -of_objects [sta_cell $inst] -filter "name == $name"]
}

proc driver_inst {inst input} {
  return [[[[$inst findITerm $input] getNet] getFirstOutput] getInst]
}

# clock pins of the flops below a net, through any number of clock cells
proc flops_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [[$iterm getMTerm] getName] ni {A CLK} || [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    } else {
      lappend pins {*}[flops_below [$output getNet]]
    }
  }
  return $pins
}

# a unit: the cells it sizes, its choices (one size per cell and a distance in um), the flops whose mean counts,
# its input pin, the pins whose slew counts (flops, inner), and the cell that moves with the distance
proc make_unit {insts size_lists distances flops input inner_pins mover_inst} {
  set choices {}
  set costs {}
  foreach sizes [cross_product $size_lists] {
    foreach distance $distances {
      lappend choices [concat $sizes $distance]
      set width 0
      foreach size $sizes {
        incr width [[[ord::get_db] findMaster $size] getWidth]
      }
      lappend costs [expr {[ord::dbu_to_microns $width] + 0.01 * $distance}]
    }
  }
  set mover {}
  if {$mover_inst ne ""} {
    set mover [mover $mover_inst]
  }
  return [dict create insts $insts choices $choices costs $costs flops $flops input $input inner $inner_pins \
    mover $mover current 0 table {}]
}

proc cross_product {lists} {
  if {[llength $lists] == 0} {
    return [list {}]
  }
  set result {}
  foreach head [lindex $lists 0] {
    foreach tail [cross_product [lrange $lists 1 end]] {
      lappend result [concat [list $head] $tail]
    }
  }
  return $result
}

# first place and a direction along which the cell keeps its Manhattan distance to its driver: half of the move
# is towards the driver along the longer side and half away along the shorter one. The wire after the cell grows by
# the distance, and the input net keeps its length, which its weak driver and the other loads on it would feel.
proc mover {inst} {
  set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  lassign [$inst getLocation] x0 y0
  lassign [[driver_inst $inst $input] getLocation] x1 y1
  set sign_x [expr {$x0 >= $x1 ? 1.0 : -1.0}]
  set sign_y [expr {$y0 >= $y1 ? 1.0 : -1.0}]
  if {abs($x0 - $x1) >= abs($y0 - $y1)} {
    return [list $inst $x0 $y0 [expr {-0.5 * $sign_x}] [expr {0.5 * $sign_y}]]
  }
  return [list $inst $x0 $y0 [expr {0.5 * $sign_x}] [expr {-0.5 * $sign_y}]]
}

# a cell that keeps its distance keeps its legalized place
proc apply_choice {unit index {previous -1}} {
  set choice [lindex [dict get $unit choices] $index]
  foreach inst [dict get $unit insts] size [lrange $choice 0 end-1] {
    if {[[$inst getMaster] getName] ne $size} {
      replace_cell [sta_cell $inst] $size
    }
  }
  set mover [dict get $unit mover]
  if {$mover ne "" && ($previous < 0 || [lindex $choice end] != [lindex [dict get $unit choices] $previous end])} {
    lassign $mover inst x0 y0 dx dy
    set distance [ord::microns_to_dbu [lindex $choice end]]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x0 + $distance * $dx)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y0 + $distance * $dy)))}]
    $inst setLocation $x $y
  }
}

proc apply_all {units_name} {
  upvar $units_name units
  foreach unit $units {
    apply_choice $unit [dict get $unit current]
  }
}

proc unit_delay {unit} {
  return [expr {[mean_arrival [dict get $unit flops]] - [get_property [dict get $unit input] arrival_max_rise]}]
}

# replace_cell leaves the placement parasitics stale until the next estimate, so every choice is timed once for
# all units of a kind together, each unit at its own choice of the round. Units that share a driver are timed in
# alternate phases, the others held at their present choice, because a move of every load at once shortens the
# shared net and times each unit with a faster input slew than it will see.
proc measure_table {units_name {phases 2}} {
  upvar $units_name units
  set rounds [tcl::mathfunc::max {*}[lmap unit $units {llength [dict get $unit choices]}]]
  set tables [lmap unit $units {list}]
  array set count {}
  set unit_phases {}
  foreach unit $units {
    set inst [lindex [dict get $unit insts] 0]
    set driver [[driver_inst $inst [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getName]
    if {![info exists count($driver)]} {
      set count($driver) 0
    }
    lappend unit_phases [expr {[incr count($driver)] % $phases}]
  }
  for {set phase 0} {$phase < $phases} {incr phase} {
    for {set round 0} {$round < $rounds} {incr round} {
      foreach unit $units unit_phase $unit_phases {
        if {$unit_phase == $phase} {
          apply_choice $unit [expr {$round % [llength [dict get $unit choices]]}]
        } elseif {$round == 0} {
          apply_choice $unit [dict get $unit current]
        }
      }
      estimate_parasitics -$::trim_parasitics
      set index 0
      foreach unit $units unit_phase $unit_phases {
        if {$unit_phase == $phase && $round < [llength [dict get $unit choices]]} {
          lset tables $index [concat [lindex $tables $index] [list [list [unit_delay $unit] \
            [max_slew [dict get $unit flops]] [max_slew [dict get $unit inner]]]]]
        }
        incr index
      }
    }
  }
  set index 0
  foreach table $tables {
    lset units $index [dict replace [lindex $units $index] table $table]
    incr index
  }
  apply_all units
  estimate_parasitics -$::trim_parasitics
  relax_limits units
}

proc feasible {entry} {
  return [expr {[lindex $entry 1] <= $::flop_slew_limit && [lindex $entry 2] <= $::inner_slew_limit}]
}

# a unit above a leaf that misses the slew limit whatever the unit does is held to its best slew instead
proc relax_limits {units_name} {
  upvar $units_name units
  set index 0
  foreach unit $units {
    set table [dict get $unit table]
    set flop_best [tcl::mathfunc::min {*}[lmap entry $table {lindex $entry 1}]]
    set inner_best [tcl::mathfunc::min {*}[lmap entry $table {lindex $entry 2}]]
    set flop_limit [expr {max($::flop_slew_limit, $flop_best + 0.005)}]
    set inner_limit [expr {max($::inner_slew_limit, $inner_best + 0.005)}]
    lset units $index [dict replace $unit table [lmap entry $table {
      list [lindex $entry 0] [expr {[lindex $entry 1] <= $flop_limit ? min([lindex $entry 1], $::flop_slew_limit) : [lindex $entry 1]}] \
        [expr {[lindex $entry 2] <= $inner_limit ? min([lindex $entry 2], $::inner_slew_limit) : [lindex $entry 2]}]
    }]]
    incr index
  }
}

# the delays a unit can reach, each shifted by base
proc reachable {unit base} {
  set values {}
  foreach entry [dict get $unit table] {
    if {[feasible $entry]} {
      lappend values [expr {$base + [lindex $entry 0]}]
    }
  }
  if {[llength $values] == 0} {
    set values [list [expr {$base + [lindex [dict get $unit table] [dict get $unit current] 0]}]]
  }
  return $values
}

# the target that the worst unit misses by least, then the one with the least total miss
proc best_target {value_lists} {
  set low [tcl::mathfunc::min {*}[lmap values $value_lists {tcl::mathfunc::max {*}$values}]]
  set high [tcl::mathfunc::max {*}[lmap values $value_lists {tcl::mathfunc::min {*}$values}]]
  if {$low > $high} {
    lassign [list $high $low] low high
  }
  set best {}
  for {set target $low} {$target <= $high + 1e-6} {set target [expr {$target + 0.002}]} {
    set worst 0.0
    set total 0.0
    foreach values $value_lists {
      set miss 1e9
      foreach value $values {
        set miss [expr {min($miss, abs($value - $target))}]
      }
      set worst [expr {max($worst, $miss)}]
      set total [expr {$total + $miss}]
    }
    set score [list [expr {round($worst / 0.005)}] $total]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [concat $score $target]
    }
  }
  return [lindex $best 2]
}

# each unit steps to the choice whose delay on its table makes up its error; one within the dead band stays, so
# that legalization does not move it again, and with keep_distance only sizes change
proc step_units {units_name errors {dead_band 0.0} {keep_distance 0}} {
  upvar $units_name units
  set index 0
  foreach unit $units error $errors {
    if {abs($error) <= $dead_band} {
      incr index
      continue
    }
    set table [dict get $unit table]
    set choices [dict get $unit choices]
    set distance [lindex $choices [dict get $unit current] end]
    set costs [dict get $unit costs]
    set wanted [expr {[lindex $table [dict get $unit current] 0] - $error}]
    set best_miss 1e9
    foreach entry $table choice $choices {
      if {[feasible $entry] && (!$keep_distance || [lindex $choice end] == $distance)} {
        set best_miss [expr {min($best_miss, abs([lindex $entry 0] - $wanted))}]
      }
    }
    set choice -1
    set option 0
    foreach entry $table cost $costs option_choice $choices {
      if {[feasible $entry] && (!$keep_distance || [lindex $option_choice end] == $distance) &&
          abs([lindex $entry 0] - $wanted) <= $best_miss + $::tolerance} {
        if {$choice < 0 || $cost < [lindex $costs $choice]} {
          set choice $option
        }
      }
      incr option
    }
    if {$choice < 0} {
      set slews [lmap entry $table {lindex $entry 1}]
      set choice [lsearch -real $slews [tcl::mathfunc::min {*}$slews]]
    }
    if {$choice != [dict get $unit current]} {
      apply_choice $unit $choice [dict get $unit current]
      lset units $index [dict replace $unit current $choice]
    }
    incr index
  }
  estimate_parasitics -$::trim_parasitics
}

proc absolute_errors {units target} {
  return [lmap unit $units {expr {[mean_arrival [dict get $unit flops]] - $target}}]
}

proc relative_errors {units target} {
  return [lmap unit $units {expr {[unit_delay $unit] - $target}}]
}

proc spread_note {units} {
  set means [lmap unit $units {mean_arrival [dict get $unit flops]}]
  return [format "flop means %.3f to %.3f ns" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

proc range_note {units} {
  set ranges [lsort -real [lmap unit $units {
    set values [reachable $unit 0.0]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
  }]]
  return [format "delay range %.3f to %.3f ns, median %.3f ns" [lindex $ranges 0] [lindex $ranges end] \
    [lindex $ranges [expr {[llength $ranges] / 2}]]]
}

# units by kind
set leaf_distances {0 20 40}
set gate_distances {0 30 60 90 120}
set free_distances {0 30 60 90}
set branch_distances {0 40 80 120 160}
set leaves {}
set gates {}
set frees {}
set branches {}
set large_gates [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_leaf_* $name] || [string match clock_split_leaf_* $name]} {
    set flops [net_loads [[$inst findITerm X] getNet]]
    lappend leaves [make_unit [list $inst] [list $buffer_sizes] $leaf_distances $flops [input_pin $inst A] {} $inst]
  } elseif {[string match clock_gated_*_* $name]} {
    continue
  } elseif {[string match clock_gated_* $name]} {
    set gate [driver_inst $inst A]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
      utl::error FLW 9331 "clock tree: leaf buffer $name is fed by [$gate getName] ([[$gate getMaster] getName])"
    }
    # a gate of two leaves sizes both with itself
    set gate_leaves [list $inst]
    set second [$block findInst ${name}_1]
    if {$second ne "NULL"} {
      lappend gate_leaves $second
    }
    set flops {}
    set size_lists [list $gate_sizes]
    set inner {}
    foreach leaf $gate_leaves {
      set leaf_flops [net_loads [[$leaf findITerm X] getNet]]
      lappend flops {*}$leaf_flops
      # a clkbuf_8 keeps the slew limit up to about eight flops
      lappend size_lists [lrange $buffer_sizes 0 [expr {[llength $leaf_flops] <= 8 ? 1 : 0}]]
      lappend inner [input_pin $leaf A]
    }
    lappend gates [make_unit [concat $gate $gate_leaves] $size_lists $gate_distances $flops \
      [input_pin $gate CLK] $inner $gate]
  } elseif {[string match clock_free_* $name]} {
    set net [[$inst findITerm X] getNet]
    lappend frees [make_unit [list $inst] [list $buffer_sizes] $free_distances [flops_below $net] \
      [input_pin $inst A] [net_loads $net] $inst]
  } elseif {[string match clock_split_* $name]} {
    set net [[$inst findITerm X] getNet]
    lappend frees [make_unit [list $inst] [list $buffer_sizes] $free_distances [flops_below $net] \
      [input_pin $inst A] [net_loads $net] $inst]
    set gate [driver_inst $inst A]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
      utl::error FLW 9332 "clock tree: split buffer $name is fed by [$gate getName] ([[$gate getMaster] getName])"
    }
    dict set large_gates [$gate getName] $gate
  } elseif {[string match clock_branch_2_* $name]} {
    set net [[$inst findITerm X] getNet]
    lappend branches [make_unit [list $inst] [list $branch_sizes] $branch_distances [flops_below $net] \
      [input_pin $inst A] [net_loads $net] $inst]
  }
}
# a gate on a quadrant driver is timed with the level 2 drivers, and its split buffers with the free buffers
dict for {name gate} $large_gates {
  set net [[$gate findITerm GCLK] getNet]
  lappend branches [make_unit [list $gate] [list $gate_sizes] $branch_distances [flops_below $net] \
    [input_pin $gate CLK] [net_loads $net] $gate]
}
if {[llength $branches] == 0 || [llength $gates] == 0} {
  utl::error FLW 9336 "clock tree: no clock_branch_2 drivers or no leaf buffers, so the tree was not built by clock_tree.tcl"
}

# the repair after the tree mirrors cells to shorten wires, which moves an sdlclkp_1's output pin by up to 30 ps
# of its delay, so every legalization here is followed by the same mirroring
optimize_mirroring

# start from the middle sizes: level 2 and free buffers clkbuf_8, gates sdlclkp_2, leaves clkbuf_16
foreach kind {leaves gates frees branches} start {0 5 4 5} {
  set $kind [lmap unit [set $kind] {dict replace $unit current $start}]
  apply_all $kind
}
set branches [lmap unit $branches {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [lindex [dict get $unit choices] 0 0]]} {
    set unit [dict replace $unit current 0]
    apply_choice $unit 0
  }
  set unit
}]
estimate_parasitics -$::trim_parasitics

# free leaves to one delay, so the leaves of a free buffer match
measure_table leaves
set delay [best_target [lmap unit $leaves {reachable $unit 0.0}]]
step_units leaves [relative_errors $leaves $delay]
utl::info FLW 9341 [format "clock tree: %d free leaves set to %.3f ns, %s" [llength $leaves] $delay [range_note $leaves]]

# gates and free buffers to one delay, each kind timed with the other in place
measure_table gates
measure_table frees
set units [concat $gates $frees]
set delay [best_target [lmap unit $units {reachable $unit 0.0}]]
step_units gates [relative_errors $gates $delay]
step_units frees [relative_errors $frees $delay]
utl::info FLW 9342 [format "clock tree: %d gates, %s" [llength $gates] [range_note $gates]]
utl::info FLW 9342 [format "clock tree: %d free buffers, %s" [llength $frees] [range_note $frees]]
utl::info FLW 9343 [format "clock tree: gates and free buffers set to %.3f ns, %s" $delay [spread_note [concat $gates $frees]]]

# level 2 to one mean arrival, then the units below take out what is left
measure_table branches
set target [best_target [lmap unit $branches {
  reachable $unit [expr {[mean_arrival [dict get $unit flops]] - [lindex [dict get $unit table] [dict get $unit current] 0]}]
}]]
utl::info FLW 9344 [format "clock tree: %d level 2 drivers, %s, target %.3f ns" [llength $branches] [range_note $branches] $target]
proc trim_below {dead_band {keep_distance 0}} {
  foreach name {branches gates frees leaves target} {
    upvar 1 $name $name
  }
  step_units branches [absolute_errors $branches $target] $dead_band $keep_distance
  step_units gates [absolute_errors $gates $target] $dead_band $keep_distance
  step_units frees [absolute_errors $frees $target] $dead_band $keep_distance
  step_units leaves [absolute_errors $leaves $target] $dead_band $keep_distance
}
trim_below 0.0
utl::info FLW 9345 [format "clock tree: level 2 and units below trimmed, %s" [spread_note [concat $gates $leaves]]]

# the leaves and free buffers again, timed with their final drivers
measure_table frees
measure_table leaves
trim_below 0.0
utl::info FLW 9345 [format "clock tree: free buffers and leaves timed again, %s" [spread_note [concat $gates $leaves]]]

# legalization moves the resized and moved cells, so the units that it puts out of the dead band step again,
# by size alone after the first pass, because a moved cell lands elsewhere than where its table was timed
foreach dead_band {0.010 0.010 0.010} keep_distance {0 1 1} {
  detailed_placement
  optimize_mirroring
  estimate_parasitics -$::trim_parasitics
  trim_below $dead_band $keep_distance
  utl::info FLW 9346 [format "clock tree: legalized, trimmed again, %s" [spread_note [concat $gates $leaves]]]
}
detailed_placement
optimize_mirroring
estimate_parasitics -$::trim_parasitics
utl::info FLW 9335 [format "clock tree: legalized, %s" [spread_note [concat $gates $leaves]]]

# last trim by size on global-route parasitics
# After a global route the free leaves came out about 0.04 ns earlier than the gated ones, which placement
# parasitics showed level, and a step on the placement tables overshot, so each unit's sizes at its present place
# are timed again on the routed estimate and the units step on those tables.
proc sizes_here {unit} {
  set distance [lindex [dict get $unit choices] [dict get $unit current] end]
  set choices {}
  set costs {}
  set current 0
  foreach choice [dict get $unit choices] cost [dict get $unit costs] {
    if {[lindex $choice end] != $distance} {
      continue
    }
    if {$choice eq [lindex [dict get $unit choices] [dict get $unit current]]} {
      set current [llength $choices]
    }
    lappend choices $choice
    lappend costs $cost
  }
  return [dict replace $unit choices $choices costs $costs current $current table {}]
}
source $::env(EDGE_UNIT_FLOW)/grt_layers.tcl
global_route -allow_congestion
set ::trim_parasitics global_routing
estimate_parasitics -global_routing
utl::info FLW 9337 [format "clock tree: global route, %s" [spread_note [concat $gates $leaves]]]
foreach kind {branches gates frees leaves} {
  set $kind [lmap unit [set $kind] {sizes_here $unit}]
  measure_table $kind
}
set units [concat $gates $frees $leaves]
set target [best_target [lmap unit $units {
  reachable $unit [expr {[mean_arrival [dict get $unit flops]] - [lindex [dict get $unit table] [dict get $unit current] 0]}]
}]]
utl::info FLW 9337 [format "clock tree: target on global route %.3f ns" $target]
foreach dead_band {0.005 0.010} {
  trim_below $dead_band
  detailed_placement
  optimize_mirroring
  estimate_parasitics -global_routing
  utl::info FLW 9337 [format "clock tree: trimmed on global route and legalized, %s" [spread_note [concat $gates $leaves]]]
}
set ::trim_parasitics placement
estimate_parasitics -placement

source $::env(COMMON_FLOW)/cts_repair.tcl
