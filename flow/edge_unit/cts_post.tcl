# root buffer at the clock pin
# the pin net runs about 900 um to the tree's root at the centre, so a clkbuf_16 beside the pin takes that wire
# and the top sees one small input
set clock_port [[ord::get_db_block] findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {[ord::dbu_to_microns [$pin_box xMax]] + 3.0}]
set root_y [ord::dbu_to_microns [$pin_box yCenter]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[$clock_port getNet] getName]] \
  -location [list $root_x $root_y] -buffer_name clkbuf_root_clk

# tree trimmed to one flop arrival at the slow corner
# each level, from the root down, is sized so that the mean arrival at every driver's loads comes closest to the
# latest that the fastest sizes give, derates left out; for a leaf (clock gate or delay cell, and the buffer
# below it) the mean is taken at its flops. Sizes alone leave steps of about 0.05 ns, so every driver also gets
# a dummy load that is sized with it.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach derate {-early -late} {
  set_timing_derate $derate 1.0 -cell_delay
  set_timing_derate $derate 1.0 -net_delay
}
set branch_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set delay_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s15_2}
set leaf_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set load_sizes {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_16}
# 0.20 ns at ss keeps the clock pins' slew under 0.15 ns at tt
set slew_limit 0.20

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc net_loads {net} {
  return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}

# dummy load, a clock inverter with no load of its own, beside the cell that drives the net
proc add_load {net near master} {
  set block [ord::get_db_block]
  set name clock_load_$::load_count
  incr ::load_count
  set load [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$load findITerm A] connect $net
  lassign [$near getLocation] x y
  $load setLocation $x [expr {$y + [[$near getMaster] getHeight]}]
  $load setPlacementStatus PLACED
  return [get_cells $name]
}
set ::load_count 0

proc net_driver {net} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]]
}

# units: {cells, size choices, pins whose mean arrival counts, input pin}
# replace_cell leaves the placement parasitics stale until the next estimate, so every choice is timed once for
# all units together and kept in a table; each unit then steps from its present choice to the one whose delay
# makes up its error, which can be repeated on the table after legalization
proc trim_units {units slew_limit table_name {target 0.0}} {
  upvar $table_name timing
  if {[array size timing] == 0} {
    set rounds [tcl::mathfunc::max {*}[lmap unit $units {llength [lindex $unit 1]}]]
    for {set round 0} {$round < $rounds} {incr round} {
      foreach unit $units {
        lassign $unit cells choices
        foreach cell $cells size [lindex $choices [expr {$round % [llength $choices]}]] {
          replace_cell $cell $size
        }
      }
      estimate_parasitics -placement
      set index 0
      foreach unit $units {
        lassign $unit cells choices pins input
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        set delay [expr {[mean_arrival $pins] - [get_property $input arrival_max_rise]}]
        set timing($index,[lindex $choices [expr {$round % [llength $choices]}]]) [list $delay $slew]
        incr index
      }
    }
    set index 0
    foreach unit $units {
      set choices [lindex $unit 1]
      set timing(choice,$index) [lindex $choices 0]
      foreach option $choices {
        lassign $timing($index,$option) delay slew
        if {$slew <= $slew_limit && $delay < [lindex $timing($index,$timing(choice,$index)) 0]} {
          set timing(choice,$index) $option
        }
      }
      incr index
    }
    set first_pass 0
  } else {
    set first_pass 1
  }
  for {set pass $first_pass} {$pass <= 3} {incr pass} {
    if {$pass > 0} {
      set index 0
      foreach unit $units {
        lassign $unit cells choices pins
        set wanted [expr {[lindex $timing($index,$timing(choice,$index)) 0] + $target - [mean_arrival $pins]}]
        set best_error 1e9
        foreach option $choices {
          lassign $timing($index,$option) delay slew
          if {$slew <= $slew_limit && abs($delay - $wanted) < $best_error} {
            set timing(choice,$index) $option
            set best_error [expr {abs($delay - $wanted)}]
          }
        }
        incr index
      }
    }
    set index 0
    foreach unit $units {
      foreach cell [lindex $unit 0] size $timing(choice,$index) {
        replace_cell $cell $size
      }
      incr index
    }
    estimate_parasitics -placement
    set means [lmap unit $units {mean_arrival [lindex $unit 2]}]
    if {$pass == 0 && $target == 0.0} {
      set target [tcl::mathfunc::max {*}$means]
    }
  }
  return [list $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# branch levels
set level 1
while {1} {
  set units {}
  foreach inst [$block getInsts] {
    if {[string match clock_branch_${level}_* [$inst getName]]} {
      set cell [net_driver [[$inst findITerm X] getNet]]
      set pins [net_loads [[$inst findITerm X] getNet]]
      set choices {}
      foreach size $branch_sizes {
        foreach load_size $load_sizes {
          lappend choices [list $size $load_size]
        }
      }
      lappend units [list [list $cell [add_load [[$inst findITerm X] getNet] $inst [lindex $load_sizes 0]]] $choices $pins \
        [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  if {[llength $units] == 0} {
    break
  }
  global_connect
  lassign [trim_units $units $slew_limit level_timing_$level] target low high
  utl::info FLW 9332 [format "clock tree: level %d, %d drivers trimmed to %.3f ns, load means %.3f to %.3f ns" \
    $level [llength $units] $target $low $high]
  incr level
}
if {$level == 1} {
  utl::error FLW 9336 "clock tree: no clock_branch drivers, so the tree was not built by clock_tree.tcl"
}

# leaves
# the dummy load sits on the net between a leaf's gate or delay cell and its buffer, since a gate's delay barely
# moves with its size
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_gated_* $name] && ![string match clock_leaf_* $name]} {
    continue
  }
  set ahead [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  set ahead_master [[$ahead getMaster] getName]
  if {[string match clock_gated_* $name] && [string match sky130_fd_sc_hd__sdlclkp_* $ahead_master]} {
    set ahead_sizes $gate_sizes
    set input CLK
  } elseif {[string match clock_leaf_* $name] && [string match clock_delay_* [$ahead getName]]} {
    set ahead_sizes $delay_sizes
    set input A
  } else {
    utl::error FLW 9331 "clock tree: leaf buffer $name is fed by [$ahead getName] ($ahead_master)"
  }
  set choices {}
  foreach ahead_size $ahead_sizes {
    foreach leaf_size $leaf_sizes {
      foreach load_size $load_sizes {
        lappend choices [list $ahead_size $leaf_size $load_size]
      }
    }
  }
  set ahead_cell [net_driver [[$inst findITerm A] getNet]]
  lappend units [list [list $ahead_cell [net_driver [[$inst findITerm X] getNet]] [add_load [[$inst findITerm A] getNet] $ahead [lindex $load_sizes 0]]] $choices \
    [net_loads [[$inst findITerm X] getNet]] [get_pins -of_objects $ahead_cell -filter "name == $input"]]
}
if {[llength $units] == 0} {
  utl::error FLW 9337 "clock tree: no leaf buffers found"
}
global_connect
lassign [trim_units $units $slew_limit leaf_timing] target low high
utl::info FLW 9333 [format "clock tree: %d leaves trimmed to %.3f ns, flop means %.3f to %.3f ns" \
  [llength $units] $target $low $high]

# legalization moves the new and resized cells, so the leaves step once more on their table
foreach pass {1 2} {
  detailed_placement
  estimate_parasitics -placement
  lassign [trim_units $units $slew_limit leaf_timing $target] target low high
  utl::info FLW 9334 [format "clock tree: legalized, leaves trimmed again, flop means %.3f to %.3f ns" $low $high]
}
detailed_placement
estimate_parasitics -placement
set means [lmap unit $units {mean_arrival [lindex $unit 2]}]
utl::info FLW 9335 [format "clock tree: legalized, flop means %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

source $::env(COMMON_FLOW)/cts_repair.tcl
