# release 1.4 on the routed 1.3 top, in metal only: mask bit 13 lets underrun raise irq
# The patched RTL adds one register, underrun_mask, loaded from the mask packet's bit 13 when mask_write is high,
# and ORs underrun & underrun_mask into irq's next state. Its logic is a flop with a hold mux, an and2 and an or2 and
# pairs of inverters on the long net between them, all taken from spare groups, wired to the existing nets, and
# proved against the patched RTL's synthesis by sign-off's equiv. No cell is added, removed, moved or resized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
source $::env(COMMON_FLOW)/eco_procs.tcl

# names as the RTL spells them, without the netlist's escapes
proc eco_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 9701 "underrun eco: [llength $found] registers match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 9702 "underrun eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare gate is unused while every input is on its group's tie net or open, and a spare flop while its D is
# (its scan, reset and clock pins are always wired)
proc eco_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie_low [$net getName]]
        && !([[$inst getMaster] isSequential] && $pin ne "D")} {
      return 0
    }
  }
  return 1
}

# registers and nets of the change, by their RTL names
set irq [eco_register {u_status_block/irq$*}]
set underrun [eco_register {u_status_block/underrun$*}]
set mask_write [$block findNet mask_write]
if {$mask_write eq "NULL"} {
  utl::error FLW 9703 "underrun eco: no net mask_write"
}
set irq_next [eco_pin_net $irq D]
set underrun_q [eco_pin_net $underrun Q]
# the packet's bit 13 is bit 13 of the ingest's head word, which the status block reads as packet_bits and the
# top names config_data; the register named held_word[13] holds the second word (trial e2 took it, and equiv
# found irq's next state different)
set word_bit_q [$block findNet {config_data\[13\]}]
if {$word_bit_q eq "NULL" || [$word_bit_q getFirstOutput] eq "NULL"} {
  utl::error FLW 9717 "underrun eco: no driven net config_data\[13\]"
}
set word_bit [[$word_bit_q getFirstOutput] getInst]

# spares of the change
# The mask register (flop and hold mux) takes the group with a free flop nearest the register of the head word's
# bit 13, where mask_write is driven too, and the and2 and or2 the group nearest irq, where underrun is registered.
# mask_q crosses the 1.2 mm between them through pairs of spare inverters, one pair every ECO_REPEAT_UM at most:
# mapped into one group near irq, the long nets from the ingest broke the slew limit (a scratch run on a release 1.2
# top).
proc eco_distance {a b} {
  lassign [eco_centre $a] ax ay
  lassign [eco_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the group whose named cells are all unused and whose first cell lies nearest the point
proc eco_group_near {x y kinds {exclude {}}} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![regexp "^(spare_\[0-9\]+)_[lindex $kinds 0]\$" [$inst getName] -> group] || $group in $exclude} {
      continue
    }
    set cells [lmap kind $kinds {$block findInst ${group}_$kind}]
    if {"NULL" in $cells || [lsearch -exact [lmap cell $cells {eco_unused $cell}] 0] >= 0} {
      continue
    }
    lassign [eco_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best [list $group $cells]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 9704 "underrun eco: no spare group with $kinds unused"
  }
  return $best
}

lassign [eco_centre $word_bit] word_x word_y
lassign [eco_group_near $word_x $word_y {flop_0 mux2_0}] mask_group mask_cells
lassign $mask_cells flop mux
lassign [eco_centre $irq] irq_x irq_y
lassign [eco_group_near $irq_x $irq_y {and2_0 or2_0}] logic_group logic_cells
lassign $logic_cells and or
utl::info FLW 9705 [format "underrun eco: mask register in %s, %.1f um from %s; and2 and or2 in %s, %.1f um from %s" \
  $mask_group [expr {[eco_distance $flop $word_bit] / double($dbu)}] [$word_bit getName] \
  $logic_group [expr {[eco_distance $and $irq] / double($dbu)}] [$irq getName]]

# inverter pairs: one beside the mask register, whose weak output also feeds its hold mux and the next scan flop
# (1.02 ns of slew at ss over 331 um in trial e1), then at even steps to the and2
set span [expr {[eco_distance $flop $and] / double($dbu)}]
set pairs [expr {max(1, int(ceil($span / $::env(ECO_REPEAT_UM))))}]
lassign [eco_centre $flop] from_x from_y
lassign [eco_centre $and] to_x to_y
set repeaters {}
set used_groups [list $logic_group]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$from_x + ($to_x - $from_x) * $pair / $pairs}]
  set y [expr {$from_y + ($to_y - $from_y) * $pair / $pairs}]
  lassign [eco_group_near $x $y {inv_0 inv_1} $used_groups] group cells
  lappend used_groups $group
  lappend repeaters {*}$cells
}
set best [concat $mask_cells $logic_cells $repeaters]
utl::info FLW 9715 [format "underrun eco: %d inverter pairs over %.1f um from the mask register to the and2 (%s)" \
  $pairs $span [join [lrange $used_groups 1 end] {, }]]

# the mux's select from the buffer nearest it in mask_write's tree, because the net at mask_write's own driver, a
# small gate, broke the slew limit once the mux's branch joined it (1.20 ns at ss in trial e1)
proc eco_buffered_net {net near} {
  set best $net
  set best_distance 1e18
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach tree_net $nets {
      foreach iterm [$tree_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend next $out
        set distance [eco_distance $inst $near]
        if {$distance < $best_distance} {
          set best $out
          set best_distance $distance
        }
      }
    }
    set nets $next
  }
  return $best
}
set mask_select [eco_buffered_net $mask_write $mux]
utl::info FLW 9716 [format "underrun eco: mux select from %s, driven by %s" [$mask_select getName] \
  [[[$mask_select getFirstOutput] getInst] getName]]

# the spares' inputs leave their tie nets, and the tie nets are routed again
set tie_nets {}
foreach cell $best {
  $cell setDoNotTouch 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_low [$net getName]] && $net ni $tie_nets} {
      lappend tie_nets $net
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}
set mask_q [eco_pin_net $flop Q]

global_route -start_incremental

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 9706 "underrun eco: net $name exists"
  }
  return $net
}

# mask bit 13: the flop holds through the mux unless mask_write loads the packet's bit 13
set mask_d [eco_new_net eco_underrun_mask_next]
eco_connect $mux S $mask_select
eco_connect $mux A1 $word_bit_q
eco_connect $mux A0 $mask_q
eco_connect $mux X $mask_d
eco_connect $flop D $mask_d

# mask_q through the inverter pairs
set repeated $mask_q
set repeat_nets {}
set index 0
foreach inverter $repeaters {
  set net [eco_new_net eco_underrun_mask_repeat_$index]
  eco_connect $inverter A $repeated
  eco_connect $inverter Y $net
  lappend repeat_nets $net
  set repeated $net
  incr index
}

# irq's next state ORs in underrun & mask bit 13
set masked [eco_new_net eco_underrun_masked]
eco_connect $and A $underrun_q
eco_connect $and B $repeated
eco_connect $and X $masked
set irq_d [eco_new_net eco_irq_next]
eco_connect $or A $irq_next
eco_connect $or B $masked
eco_connect $or X $irq_d
eco_connect $irq D $irq_d

set touched [concat [list $mask_select $word_bit_q $mask_q $mask_d $underrun_q $masked $irq_next $irq_d] $repeat_nets $tie_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach cell $best {
  $cell setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_route -end_incremental
eco_detailed_route

# antennas on the touched nets
# a net over the ratio takes the free spare diode nearest each gate that breaks it, since no cell may be added
proc eco_spare_diode {net pin} {
  set block [ord::get_db_block]
  lassign [eco_centre [$block findInst [file dirname $pin]]] x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {[string match spare_*_diode [$inst getName]] && [[$inst findITerm DIODE] getNet] eq "NULL"} {
      lassign [eco_centre $inst] diode_x diode_y
      set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 9707 "underrun eco: no free spare diode for [$net getName]"
  }
  $best setDoNotTouch 0
  [$best findITerm DIODE] connect $net
  $best setDoNotTouch 1
  utl::info FLW 9708 [format "underrun eco: spare diode %s on %s, %.1f um from %s" [$best getName] [$net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $pin]
}

# nets over a ratio, each with the gate pins that break it
proc eco_antenna_violations {report} {
  set stream [open $report]
  set violations [dict create]
  set net ""
  set pin ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ni [expr {[dict exists $violations $net] ? [dict get $violations $net] : {}}]} {
      dict lappend violations $net $pin
    }
  }
  close $stream
  return $violations
}

set names [lmap net $touched {$net getName}]
for {set round 0} {$round < 6} {incr round} {
  set report $::env(REPORTS_DIR)/6_underrun_antennas.log
  check_antennas -report_file $report
  set violations [eco_antenna_violations $report]
  if {![dict size $violations]} {
    break
  }
  global_route -start_incremental
  dict for {name pins} $violations {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {[$net getName] ni $names} {
      utl::error FLW 9709 "underrun eco: net $name breaks an antenna rule and was not touched"
    }
    foreach pin $pins {
      eco_spare_diode $net $pin
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  eco_detailed_route
}
if {[check_antennas]} {
  utl::error FLW 9710 "underrun eco: antenna violations left after six rounds of spare diodes"
}
if {![design_is_routed]} {
  utl::error FLW 9711 "underrun eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# mapping and wire of each new function
proc eco_wire_length {net} {
  tee -quiet -variable report [list report_wire_length -net [$net getName] -detailed_route]
  if {![regexp {wire length: ([0-9.]+)um} $report -> length]} {
    utl::error FLW 9714 "underrun eco: no wire length for [$net getName]"
  }
  return $length
}
set stream [open $::env(REPORTS_DIR)/6_underrun_map.rpt w]
puts $stream "function,spare,output_net,wire_um"
set functions [list "underrun_mask hold mux" $mux $mask_d "underrun_mask register" $flop $mask_q]
foreach inverter $repeaters net $repeat_nets {
  lappend functions "underrun_mask repeater" $inverter $net
}
lappend functions "underrun & underrun_mask" $and $masked "irq next state OR" $or $irq_d
foreach {function cell net} $functions {
  puts $stream [format "%s,%s,%s,%.1f" $function [$cell getName] [$net getName] [eco_wire_length $net]]
}
close $stream
set stream [open $::env(REPORTS_DIR)/6_patch_cells.rpt w]
puts $stream "used: [lmap cell $best {$cell getName}]"
close $stream

# extracted timing of the patched layout
eco_rename_nets
set extract_odb $::env(OBJECTS_DIR)/6_underrun.odb
write_db $extract_odb
set unannotated [eco_parasitics $extract_odb]
if {[llength $unannotated]} {
  utl::error FLW 9712 "underrun eco: [llength $unannotated] routed nets without parasitics, first [lrange $unannotated 0 4]"
}
eco_report "underrun patch"
utl::info FLW 9713 "underrun eco: [expr {[clock seconds] - $start}] s"
