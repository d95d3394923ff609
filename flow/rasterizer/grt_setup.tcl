source $::env(COMMON_FLOW)/tie_padding.tcl

# input buffers beside the partitions' pins
# the long top-level wire ends on the buffer's gate, because the partition's view gives each input 0.06 um2 of
# gate area and a long wire into a pin needed up to 67 antenna diodes, whose load broke the slew limit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "edge_unit"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "clk"} {
      continue
    }

    # constant inputs stay on their tie cells
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver ne "" && [string match *conb* [$driver getName]]} {
      continue
    }

    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {[$pin_box yMax] <= [$box yMin] + 1000} {
      set y [expr {$y - 6.0}]
    } else {
      set x [expr {$x - 6.0}]
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name partition_input_$count -net_name partition_input_${count}_net
    incr count
  }
}
detailed_placement
utl::info FLW 9261 "partition inputs: $count buffers beside the pins"

# clock nets at the default rule
# the top's clock nets are short enough between buffers for single width, and with the tree builder's double-width
# rule a gated root beside the east face of a table SRAM took 200 tracks of a gcell with 9 (GRT-0232)
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 9262 "clock: non-default rule taken off $cleared nets"
