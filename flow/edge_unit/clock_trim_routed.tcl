# partition clock tree trimmed again on the routed layout, in the first ECO round ahead of repair
# The clock tree stage trims on placement estimates. As routed, release 1.3's partition spread its flops 0.309 ns at
# ss (0.182 ns in release 1.2): the upper levels' outputs spread 0.174 ns where the estimate gave 0.165 ns after the
# trim but in other places, and the routed shift from the estimate varied by 0.061 ns (sd) from leaf to leaf.
# Here the leaves step on a table of their sizes timed with the extracted parasitics, which stay on their nets across
# a resize, towards a target that makes up the upper levels' routed spread too; the sizes that change are legalized,
# the ECO round routes every net again but the clock nets whose pins stayed, and the next round's extraction
# measures the result. The upper levels keep their sizes and wires: on release 1.3's routed partition, a trim of
# every level followed by a new route of every net moved the leaves' means from their timed values by 0.034 ns (sd),
# 0.031 ns of it ahead of the leaf buffers, and left them 0.250 ns apart (r7b).
source $::env(EDGE_UNIT_FLOW)/clock_trim.tcl
set ::clock_trim_estimate 0

set block [ord::get_db_block]
set branch_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set delay_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s15_2}
set leaf_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set load_sizes {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_16}
# as in the clock tree stage: 0.20 ns at ss keeps the clock pins' slew under 0.15 ns at tt
set slew_limit 0.20
# the last level aims at this share of its units rather than the latest, so that one late leaf, which no size
# makes earlier, does not slow all the others
set leaf_quantile $::env(CLOCK_TRIM_QUANTILE)

# the tree stage's dummy load on a net
proc trim_dummy_load {net} {
  foreach iterm [$net getITerms] {
    if {[string match clock_load_* [[$iterm getInst] getName]]} {
      return [get_cells [[$iterm getInst] getName]]
    }
  }
  utl::error FLW 9338 "clock trim: no dummy load on [$net getName]"
}

proc trim_flop_means {} {
  set means {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_gated_* $name] || [string match clock_leaf_* $name]} {
      lappend means [mean_arrival [net_loads [[$inst findITerm X] getNet]]]
    }
  }
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

set before [trim_flop_means]
set masters_before [dict create]
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}

# leaves: clock gate or delay cell, its dummy load and the leaf buffer
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_gated_* $name] && ![string match clock_leaf_* $name]} {
    continue
  }
  set ahead_net [[$inst findITerm A] getNet]
  set ahead [[$ahead_net getFirstOutput] getInst]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$ahead getMaster] getName]]} {
    set ahead_sizes $gate_sizes
    set input CLK
  } else {
    set ahead_sizes $delay_sizes
    set input A
  }
  set choices {}
  foreach ahead_size $ahead_sizes {
    foreach leaf_size $leaf_sizes {
      foreach load_size $load_sizes {
        lappend choices [list $ahead_size $leaf_size $load_size]
      }
    }
  }
  set ahead_cell [get_cells [$ahead getName]]
  lappend units [list [list $ahead_cell [get_cells $name] [trim_dummy_load $ahead_net]] $choices \
    [net_loads [[$inst findITerm X] getNet]] [get_pins -of_objects $ahead_cell -filter "name == $input"]]
}
array unset routed_leaf_timing
lassign [trim_units $units $slew_limit routed_leaf_timing 0.0 $leaf_quantile] target low high
set after [trim_flop_means]

set ::eco_clock_trimmed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend ::eco_clock_trimmed $name
  }
}
utl::info FLW 9340 [format "clock trim: %d leaves trimmed to %.3f ns as extracted, flop means %.3f to %.3f ns before,\
  %.3f to %.3f ns after, %d cells resized" [llength $units] $target {*}$before {*}$after [llength $::eco_clock_trimmed]]
