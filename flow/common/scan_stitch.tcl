set block [ord::get_db_block]

set chain_count 2
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_count $::env(SCAN_CHAINS)
}
set max_length 3500
if {[info exists ::env(SCAN_MAX_LENGTH)]} {
  set max_length $::env(SCAN_MAX_LENGTH)
}
# a chain must not end on a synchronizer's first stage, whose output is not stable in the capture cycle
set sync_first_stage {*sync*stage1*}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
  set sync_first_stage $::env(SCAN_SYNC_FIRST_STAGE)
}
# the level's own chains may start at a higher port index (the top's at scan_in[8])
set first_port 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_port $::env(SCAN_FIRST_CHAIN)
}
set column_width 20.0
if {[info exists ::env(SCAN_COLUMN_UM)]} {
  set column_width $::env(SCAN_COLUMN_UM)
}
set dbu [$block getDbUnitsPerMicron]

# scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total == 0} {
  utl::error FLW 9111 "scan: no scan flops to stitch"
}
if {$total > $chain_count * $max_length} {
  utl::error FLW 9112 "scan: $total flops do not fit $chain_count chains of $max_length"
}

proc scan_sync_stage {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# chains split west to east
# each chain runs up and down its columns so that it starts and ends near the south edge
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set members [lrange $flops [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  set columns [expr {max(2, 2 * round(($east - $west) / ($column_width * $dbu) / 2.0))}]
  set width [expr {max(1.0, double($east - $west + 1) / $columns)}]
  set binned {}
  foreach flop $members {
    set column [expr {min($columns - 1, int(([lindex $flop 1] - $west) / $width))}]
    set y [lindex $flop 2]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend binned [list [lindex $flop 0] $column $y]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $binned]] {
    lappend order [lindex $flop 0]
  }

  # move synchronizer first stages off the end of the chain
  set moved 0
  while {$moved < [llength $order] && [scan_sync_stage [[lindex $order end] getName] $sync_first_stage]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr moved
  }
  if {$moved == [llength $order]} {
    utl::error FLW 9113 "scan: chain $k holds only synchronizer first stages"
  }
  lappend chains $order
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# non-tie driver behind buffers, or empty
proc scan_tie_driver {net} {
  set inst [scan_driver $net]
  while {$inst != "NULL" && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
    set inst [scan_driver [[$inst findITerm A] getNet]]
  }
  if {$inst == "NULL" || [string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
    return ""
  }
  return [$inst getName]
}

# unloaded nets and their drivers
proc scan_remove_dead {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inst [scan_driver $net]
  odb::dbNet_destroy $net
  if {$inst == "NULL"} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    scan_remove_dead $input
  }
}

proc scan_output_net {block flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# chain wiring
for {set k 0} {$k < $chain_count} {incr k} {
  set order [lindex $chains $k]
  set port [expr {$first_port + $k}]

  # scan_in[port] feeds the first flop
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  if {$in_bterm == "NULL"} {
    utl::error FLW 9114 "scan: no port scan_in\[$port\]"
  }
  set net [$in_bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_bterm connect $net
  }

  foreach flop $order {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] != "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [scan_output_net $block $flop]
  }

  # scan_out[port] from its tie cell to the last flop
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  if {$out_bterm == "NULL"} {
    utl::error FLW 9115 "scan: no port scan_out\[$port\]"
  }
  set tie_net [$out_bterm getNet]
  if {$tie_net != "NULL"} {
    set driver [scan_tie_driver $tie_net]
    if {$driver != ""} {
      utl::error FLW 9116 "scan: scan_out\[$port\] is driven by $driver, not a tie"
    }
    $out_bterm disconnect
    scan_remove_dead $tie_net
  }
  $out_bterm connect $net

  utl::info FLW 9117 "scan: chain $port has [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
