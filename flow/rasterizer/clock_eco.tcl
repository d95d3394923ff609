# clock balance on the routed tree
# every clock sink is grouped by the cell that drives it (a leaf buffer, a clock gate, a macro pin's own buffer),
# and the partition and PHY pins count at their arrival plus their internal insertion
source $::env(TOP_FLOW)/clock_views.tcl
if {![info exists ::pad_count]} {
  set ::pad_count 0
}
set ::balance_tolerance 0.05

proc clock_derates {early late} {
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late $late -cell_delay
  set_timing_derate -early $early -net_delay
  set_timing_derate -late $late -net_delay
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc group_mean {group} {
  set arrivals [lmap pin [dict get $group sinks] {pin_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) + [dict get $group offset]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      continue
    }
    switch -glob -- $master {
      edge_unit { set kind partition; set offset $::partition_insertion }
      serdes_phy { set kind phy; set offset $::phy_insertion }
      sky130_sram_* { set kind sram; set offset 0.0 }
      default { set kind flop; set offset 0.0 }
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      utl::error FLW 9501 "clock eco: no driver on the clock net of [$inst getName]"
    }
    set driver_inst [$driver getInst]
    set key [$driver_inst getName]
    if {![dict exists $groups $key]} {
      set driver_pin [lindex [sta::net_driver_pins [$pin net]] 0]
      dict set groups $key [dict create driver $driver_inst output $driver output_pin $driver_pin sinks {} \
        offset $offset kind $kind]
    } elseif {[dict get $groups $key kind] ne $kind} {
      utl::error FLW 9505 "clock eco: $key drives both $kind and [dict get $groups $key kind] clock pins"
    }
    dict with groups $key {
      lappend sinks $pin
    }
  }
  return $groups
}

proc clock_summary {groups label} {
  set means [dict create flop {} sram {} partition {} phy {}]
  set flop_pins {}
  dict for {key group} $groups {
    dict lappend means [dict get $group kind] [group_mean $group]
    if {[dict get $group kind] eq "flop"} {
      lappend flop_pins {*}[lmap pin [dict get $group sinks] {pin_arrival $pin}]
    }
  }
  set all [concat {*}[dict values $means]]
  utl::info FLW 9502 [format "clock eco %s: flops %.3f to %.3f ns, flop groups %.3f to %.3f, SRAM pins %.3f to %.3f, partitions %s, PHY registers %.3f, groups %.3f to %.3f" \
    $label [tcl::mathfunc::min {*}$flop_pins] [tcl::mathfunc::max {*}$flop_pins] \
    [tcl::mathfunc::min {*}[dict get $means flop]] [tcl::mathfunc::max {*}[dict get $means flop]] \
    [tcl::mathfunc::min {*}[dict get $means sram]] [tcl::mathfunc::max {*}[dict get $means sram]] \
    [join [lmap value [dict get $means partition] {format %.3f $value}] " "] [dict get $means phy] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return [tcl::mathfunc::max {*}$all]
}

# one cell spliced in ahead of a pin, beside it
proc pad_stage {master iterm} {
  set block [ord::get_db_block]
  incr ::pad_count
  set name clock_pad_$::pad_count
  lassign [[$iterm getInst] getLocation] x y
  set input_net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $inst
}

proc unpad_stage {inst iterm} {
  set input_net [[$inst findITerm A] getNet]
  set net [[$inst findITerm X] getNet]
  $iterm disconnect
  $iterm connect $input_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ::pad_count -1
}

proc shared_driver {group} {
  set output [dict get $group output]
  set sinks [lmap pin [dict get $group sinks] {sta::sta_to_db_pin $pin}]
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output && $iterm ni $sinks && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc sink_centroid {group} {
  set xs {}
  set ys {}
  foreach pin [dict get $group sinks] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $xs]
  return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# a copy of the group's driver takes over the group's sinks, and the delay cells go ahead of the copy
# the nets above the driver keep their pins and so their routes and extracted wire, and the sinks keep a driver
# of the same strength, so the delay that a chain adds is known before any routing
proc pad_group {group need} {
  set masters {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16}
  if {$need < $::balance_tolerance} {
    return {0 0.0}
  }
  set driver [dict get $group driver]
  set output [dict get $group output]
  set before [group_mean $group]
  set wire [expr {$before - [pin_arrival [dict get $group output_pin]]}]
  set copy_master [[$driver getMaster] getName]
  if {![string match *clkbuf* $copy_master]} {
    set copy_master sky130_fd_sc_hd__clkbuf_16
  }

  set block [ord::get_db_block]
  incr ::pad_count
  set name clock_pad_$::pad_count
  lassign [$driver getLocation] x y
  # a driver that also drives other clock cells keeps them, and its copy goes to the centroid of the group's
  # sinks, since at the driver a copy can be hundreds of um from its sinks (r15: 183 ps at tt on one flop)
  if {[shared_driver $group]} {
    lassign [sink_centroid $group] x y
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $copy_master] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set driver_net [$output getNet]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set sinks [lmap pin [dict get $group sinks] {sta::sta_to_db_pin $pin}]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$copy findITerm A] connect $driver_net
  [$copy findITerm X] connect $net
  set copy_output [get_pins $name/X]
  set expected [expr {[pin_arrival $copy_output] + $wire}]
  if {$expected > $before + $need + $::balance_tolerance} {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $driver_net
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
    incr ::pad_count -1
    return [trim_group $group [expr {$before + $need}]]
  }

  set iterm [$copy findITerm A]
  set cells 1
  while {$expected < $before + $need - $::balance_tolerance} {
    set fitted 0
    foreach master $masters {
      set inst [pad_stage $master $iterm]
      set trial [expr {[pin_arrival $copy_output] + $wire}]
      if {$trial <= $before + $need + $::balance_tolerance} {
        set iterm [$inst findITerm A]
        set expected $trial
        set fitted 1
        incr cells
        break
      }
      unpad_stage $inst $iterm
    }
    if {!$fitted} {
      break
    }
  }
  return [list $cells [expr {$expected - $before}]]
}

# cells that set a group's delay alone: its driver, where it clocks only the group's sinks, and the delay chain
# ahead of a balance copy, each stage with one load
proc group_stages {group} {
  set driver [dict get $group driver]
  set output [dict get $group output]
  set sinks [lmap pin [dict get $group sinks] {sta::sta_to_db_pin $pin}]
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output && $iterm ni $sinks && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
  }
  set stages [list $driver]
  set inst $driver
  while {[string match clock_pad_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    set upstream [net_driver $net]
    if {$upstream eq "NULL" || [llength [$net getITerms]] != 2 || ![string match clock_pad_* [[$upstream getInst] getName]]} {
      break
    }
    set inst [$upstream getInst]
    lappend stages $inst
  }
  return $stages
}

# one stage of the group resized, to the master that brings its mean nearest the target; the group's driver keeps
# its sinks within 0.16 ns of slew at ss and a chain stage its load within 0.60 ns (r9b: 0.20 ns as estimated gave
# 0.242 ns at ss and 154 ps at tt once the resized driver's net was routed again)
# (r9a: groups under a copy's delay left up to 0.16 ns early; the delay chains as routed up to 0.25 ns later than the
# estimate that set them, since their new nets had no wire)
proc trim_group {group target} {
  set masters {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16}
  set before [group_mean $group]
  set best_error [expr {abs($target - $before)}]
  if {$best_error < $::balance_tolerance} {
    return {0 0.0}
  }
  set best {}
  set driver [dict get $group driver]
  foreach inst [group_stages $group] {
    set original [$inst getMaster]
    if {![string match *clk* [$original getName]]} {
      continue
    }
    foreach name $masters {
      if {$inst eq $driver && ![string match *clkbuf* $name]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $name]
      set error [expr {abs($target - [group_mean $group])}]
      if {$inst eq $driver} {
        set slew [tcl::mathfunc::max {*}[lmap pin [dict get $group sinks] {get_property $pin slew_max}]]
        set limit 0.16
      } else {
        set slew [get_property [get_pins [$inst getName]/X] slew_max]
        set limit 0.60
      }
      if {$slew <= $limit && $error < $best_error - 0.01} {
        set best [list $inst $name]
        set best_error $error
      }
    }
    $inst swapMaster $original
  }
  if {![llength $best]} {
    return {0 0.0}
  }
  lassign $best inst name
  $inst swapMaster [[ord::get_db] findMaster $name]
  return [list 1 [expr {[group_mean $group] - $before}]]
}

# clock nets over the slew or capacitance limit as routed, which the resizer leaves alone
# a macro's output pin gets a clock buffer beside it, outside the macro, that takes all its loads; a clock buffer
# gets a copy on the same input net, at the centroid of the lower or the western half of its loads (whichever way
# they spread more), that takes that half (r8: an east rib net at 1.18 ns with three SRAM buffers on it, and the PHY's lock pin at
# 0.12 pF against 0.10, a clock since the lock bound)
proc clock_limit_pins {} {
  set report $::env(REPORTS_DIR)/6_clock_eco_limits_round$::eco_round.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name]} {
      lappend pins $name
    }
  }
  close $stream
  return $pins
}

# the centroid of the loads lies over 150 um from the driver
proc clock_far_loads {driver_inst loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver_inst getLocation] x y
  lassign [clock_centroid $loads] load_x load_y
  return [expr {abs($load_x - $x) + abs($load_y - $y) > 150 * $dbu}]
}

proc clock_centroid {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# loads cut into clusters that span at most 150 um in x and in y, along x and then along y
proc clock_clusters {loads} {
  set span [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set clusters [list $loads]
  foreach index {0 1} {
    set cut {}
    foreach cluster $clusters {
      set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}}} $index] $cluster]
      set current {}
      set start ""
      foreach iterm $sorted {
        set value [lindex [[$iterm getInst] getLocation] $index]
        if {$start ne "" && $value - $start > $span} {
          lappend cut $current
          set current {}
          set start ""
        }
        if {$start eq ""} {
          set start $value
        }
        lappend current $iterm
      }
      lappend cut $current
    }
    set clusters $cut
  }
  return $clusters
}

# a leaf buffer whose loads spread or lie far from it gives way to one copy at the centroid of each cluster of its
# loads, on its own input net, so the stage count stays (r8b: leaves of the row buffer's gated nets 430 um from
# flops that spread over 600 um, 385 ps at tt; r8e: one added buffer at their centroid still left 337 ps)
# antenna diodes go with the nearest cluster
proc clock_leaf_split {net driver_inst} {
  set block [ord::get_db_block]
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver_inst} {
      continue
    }
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return 0
  }
  set clusters [clock_clusters $loads]
  if {[llength $clusters] == 1 && ![clock_far_loads $driver_inst $loads]} {
    return 0
  }
  set centroids [lmap cluster $clusters {clock_centroid $cluster}]
  foreach diode $diodes {
    lassign [[$diode getInst] getLocation] x y
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $centroids]} {incr i} {
      lassign [lindex $centroids $i] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lset clusters $best [concat [lindex $clusters $best] [list $diode]]
  }
  set master [$driver_inst getMaster]
  set input_net [[$driver_inst findITerm A] getNet]
  set driver_name [$driver_inst getName]
  foreach cluster $clusters centroid $centroids {
    lassign [eco_outside_macros {*}$centroid] x y
    incr ::pad_count
    set name clock_split_$::pad_count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $new_net
  }
  odb::dbInst_destroy $driver_inst
  odb::dbNet_destroy $net
  utl::info FLW 9509 "clock eco: $driver_name gives way to [llength $clusters] copies at the centroids of its [llength $loads] loads"
  return 1
}

proc clock_limit_repair {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach name [clock_limit_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }

  set slow_nets {}
  # flop and macro clock pins over 0.20 ns at ss, for the 150 ps at tt (r8e: 0.25 ns left a balance copy at
  # 199 ps at tt)
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] || [get_property $pin slew_max] <= 0.20} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ni $nets && $net ni $slow_nets} {
      lappend slow_nets $net
    }
  }
  set changed 0
  foreach net [concat $nets $slow_nets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    # antenna diodes count as loads, so that each goes with the wire it sits on
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    if {[$master isBlock]} {
      # beside the pin, 10 um out from the macro's nearest edge
      set box [$driver getBBox]
      set macro [$driver_inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gap [expr {10 * $dbu}]
      set sides [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
        [expr {$y - [$macro yMin]}] south [expr {[$macro yMax] - $y}] north]
      set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
      switch $side {
        west { set x [expr {[$macro xMin] - $gap}] }
        east { set x [expr {[$macro xMax] + $gap}] }
        south { set y [expr {[$macro yMin] - $gap}] }
        north { set y [expr {[$macro yMax] + $gap}] }
      }
      set moved $loads
      # the largest clock buffer, since a clkbuf_4 left the PHY's lock net at 1.13 ns of slew on its 1.2 mm of wire
      # and 44 antenna diodes (release 1.2)
      set new_master sky130_fd_sc_hd__clkbuf_16
      set input_net $net
    } elseif {[string match *clkbuf* [$master getName]] && [$net getSigType] eq "CLOCK" && $net in $slow_nets
        && [clock_leaf_split $net $driver_inst]} {
      incr changed
      continue
    } elseif {[string match *clkbuf* [$master getName]] && [$net getSigType] eq "CLOCK" && [llength $loads] > 1} {
      set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
      set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}}} $index] $loads]
      set moved [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
      # at the centroid of the loads it takes, since beside the driver it left their wire as long as before
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $moved {lindex [[$iterm getInst] getLocation] 0}]] / [llength $moved]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $moved {lindex [[$iterm getInst] getLocation] 1}]] / [llength $moved]}]
      lassign [eco_outside_macros $x $y] x y
      set new_master [$master getName]
      set input_net [[$driver_inst findITerm A] getNet]
    } else {
      utl::warn FLW 9507 "clock eco: [$net getName] is over a limit and has no clock buffer or macro pin to split"
      continue
    }
    incr ::pad_count
    set name clock_split_$::pad_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $new_master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType [$net getSigType]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $new_net
    utl::info FLW 9508 "clock eco: [$net getName] over a limit, $name ([[$inst getMaster] getName]) takes [llength $moved] of its [llength $loads] loads"
    incr changed
  }
  return $changed
}

# clock nets are mended in the first round, the clock is balanced in the first round with no mended net, trimmed
# and padded again in the next, and later rounds only repair
if {$::eco_round == 1 && [clock_limit_repair] > 0} {
  set ::eco_again 1
} elseif {[info exists ::clock_balanced] && $::eco_round == $::clock_balanced + 1} {
  # each group that the balance left off its target as routed gets one stage resized, and a group still early is
  # padded again, since groups that the balance left alone move when it takes sinks off a driver that they share
  # (r15: the east rib's leaves 0.18 ns earlier as balanced)
  clock_derates 1.0 1.0
  set groups [clock_groups]
  clock_summary $groups "as balanced"
  set trimmed 0
  set padded 0
  set report [open $::env(REPORTS_DIR)/6_clock_eco_round$::eco_round.rpt w]
  puts $report "group kind sinks mean_ns added_ns cells first_sink"
  dict for {key group} $groups {
    set mean [group_mean $group]
    lassign [trim_group $group $::clock_target] count added
    incr trimmed $count
    set trimmed_mean [group_mean $group]
    if {$trimmed_mean < $::clock_target - $::balance_tolerance} {
      lassign [pad_group $group [expr {$::clock_target - $trimmed_mean}]] pad_cells pad_added
      if {$pad_cells > 0} {
        incr padded
        incr count $pad_cells
        set added [expr {$added + $pad_added}]
      }
    }
    puts $report [format "%s %s %d %.3f %.3f %d %s" $key [dict get $group kind] [llength [dict get $group sinks]] $mean $added $count \
      [get_full_name [lindex [dict get $group sinks] 0]]]
  }
  close $report
  clock_summary $groups "trimmed"
  utl::info FLW 9510 [format "clock eco: %d of %d groups trimmed and %d padded towards %.3f ns" $trimmed [dict size $groups] \
    $padded $::clock_target]
  clock_derates 0.95 1.05
} elseif {![info exists ::clock_balanced]} {
  set ::clock_balanced $::eco_round
  # the round after trims what the routing shows
  set ::eco_again 1
  # balance at the slow corner without derates, on the extracted parasitics as routed
  clock_derates 1.0 1.0
  set groups [clock_groups]
  set target [clock_summary $groups "as routed"]
  set ::clock_target $target
  set padded 0
  set cells 0
  set expected {}
  set report [open $::env(REPORTS_DIR)/6_clock_eco_round$::eco_round.rpt w]
  puts $report "group kind sinks mean_ns added_ns cells first_sink"
  dict for {key group} $groups {
    set mean [group_mean $group]
    lassign [pad_group $group [expr {$target - $mean}]] count added
    if {$count > 0} {
      incr padded
      incr cells $count
    }
    lappend expected [expr {$mean + $added}]
    puts $report [format "%s %s %d %.3f %.3f %d %s" $key [dict get $group kind] [llength [dict get $group sinks]] $mean $added $count \
      [get_full_name [lindex [dict get $group sinks] 0]]]
  }
  close $report
  utl::info FLW 9503 [format "clock eco: %d of %d groups padded towards %.3f ns with %d cells, expected %.3f to %.3f ns" \
    $padded [dict size $groups] $target $cells [tcl::mathfunc::min {*}$expected] [tcl::mathfunc::max {*}$expected]]
  if {$target > $::env(CLOCK_LATEST_NS)} {
    utl::warn FLW 9504 [format "clock eco: target %.3f ns is past the %.2f ns planned for the latest sink" $target $::env(CLOCK_LATEST_NS)]
  }
  clock_derates 0.95 1.05
}

# macro outputs near their capacitance limit
# The resizer leaves a macro's output net alone, and sign-off read an SRAM data net at 27.72 fF against the view's
# 27.56 fF where the flow's own check passed it (release 1.2). A net of ECO_MACRO_OUTPUT_MASTERS over
# ECO_MACRO_OUTPUT_CAP (pF) at any corner gets a buffer beside its pin.
if {[info exists ::env(ECO_MACRO_OUTPUT_MASTERS)] && $::env(ECO_MACRO_OUTPUT_MASTERS) ne ""} {
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_MACRO_OUTPUT_MASTERS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set db_net [$iterm getNet]
      if {![$iterm isOutputSignal] || $db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set net [$pin net]
      set load [tcl::mathfunc::max {*}[lmap scene [sta::scenes] {$net capacitance [sta::find_scene $scene] max}]]
      if {$load <= $::env(ECO_MACRO_OUTPUT_CAP) * 1e-12} {
        continue
      }
      set box [$iterm getBBox]
      lassign [eco_outside_macros [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_macro -net_name eco_macro_net
      utl::info FLW 9515 [format "eco: buffer beside %s, whose net carries %.2f fF" [get_full_name $pin] [expr {$load * 1e15}]]
      incr buffered
    }
  }
  utl::info FLW 9516 "eco: $buffered macro output nets buffered beside their pins"
}

source $::env(COMMON_FLOW)/eco_repair.tcl

# pins of ECO_HOLD_PINS under ECO_HOLD_MARGIN of hold slack get a delay cell beside them, because the routed
# extraction read such pins worse than the resizer's estimate (r8e: u_phy/data[16] at +0.052 ns estimated, -0.021 ns
# as routed)
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
  set delayed 0
  foreach pin [get_pins $::env(ECO_HOLD_PINS)] {
    if {[get_property $pin slack_min] >= $::env(ECO_HOLD_MARGIN)} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lassign [eco_outside_macros [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold_net
    incr delayed
  }
  utl::info FLW 9413 "eco: $delayed delay cells at pins under $::env(ECO_HOLD_MARGIN) ns of hold slack"
}
