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

source $::env(EDGE_UNIT_FLOW)/clock_trim.tcl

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
