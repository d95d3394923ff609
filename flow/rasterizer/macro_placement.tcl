set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [expr {double([$core xMin]) / $dbu}]
set ::core_y0 [expr {double([$core yMin]) / $dbu}]
set ::core_x1 [expr {double([$core xMax]) / $dbu}]
set ::core_y1 [expr {double([$core yMax]) / $dbu}]

proc find_instance {pattern {master *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 9211 "macros: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 9212 "macros: no master $name"
  }
  return $master
}

proc size_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# push a macro flush where it would leave rows under 14 um beside the core edge, because such rows get no tap
proc place_at {inst x y} {
  lassign [size_of [$inst getMaster]] width height
  set flush 14.0
  if {$x - $::core_x0 < $flush} { set x $::core_x0 }
  if {$::core_x1 - ($x + $width) < $flush} { set x [expr {$::core_x1 - $width}] }
  if {$y - $::core_y0 < $flush} { set y $::core_y0 }
  if {$::core_y1 - ($y + $height) < $flush} { set y [expr {$::core_y1 - $height}] }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [expr {round(0.005 * $dbu)}]
  set x_dbu [expr {round($x * $dbu / $grid) * $grid}]
  set y_dbu [expr {round($y * $dbu / $grid) * $grid}]
  $inst setOrient R0
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  utl::info FLW 9213 [format "macros: %s at (%.3f, %.3f) R0" [$inst getName] [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc blockage {x0 y0 x1 y1 soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

lassign [size_of [master_of edge_unit]] partition_width partition_height
lassign [size_of [master_of sky130_sram_2kbyte_1rw1r_32x512_8]] sram_width sram_height
lassign [size_of [master_of serdes_phy]] phy_width phy_height
set core_height [expr {$::core_y1 - $::core_y0}]
set core_center [expr {($::core_y0 + $::core_y1) / 2.0}]

# column widths in um
set ingest_width 260.0
set merge_width 450.0
set row_buffer_gap 60.0
set sram_column_x [expr {$::core_x0 + $ingest_width}]
set partition_x [expr {$sram_column_x + $sram_width + $merge_width}]
set row_buffer_x [expr {$partition_x + $partition_width + $row_buffer_gap}]
set phy_x [expr {$::core_x1 - $phy_width}]
set feeder_width [expr {$phy_x - $::env(PHY_KEEPOUT) - ($row_buffer_x + $sram_width)}]
utl::info FLW 9214 [format "macros: feeder column %.1f um between the row buffers and the PHY keep-out" $feeder_width]
if {$feeder_width < 100.0} {
  utl::error FLW 9215 "macros: the core is too narrow for the feeder column"
}

# partitions, row 0 on top
# the stack step is a whole number of met5 strap pitches so that every partition meets the straps at the same offsets
set stack_step [expr {$partition_height + $::env(PARTITION_CHANNEL)}]
set strap_count [expr {round($stack_step / 55.0)}]
set strap_pitch [expr {floor($stack_step / $strap_count * 100.0) / 100.0}]
set stack_step [expr {$strap_count * $strap_pitch}]
set stack_height [expr {3 * $stack_step + $partition_height}]
if {$stack_height > $core_height} {
  utl::error FLW 9218 [format "macros: the partition stack (%.1f um) is taller than the core (%.1f um)" $stack_height $core_height]
}
set stack_y [expr {$::core_y0 + [snap_down [expr {($core_height - $stack_height) / 2.0}] $strap_pitch]}]
utl::info FLW 9216 [format "macros: partition step %.2f um, channel %.2f um, met5 strap pitch %.2f um" \
  $stack_step [expr {$stack_step - $partition_height}] $strap_pitch]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$stack_y + (3 - $row) * $stack_step}]
  place_at [find_instance u_edge_unit$row edge_unit] $partition_x $y
}

# SRAM top edges 0.8 um above a multiple of 6.9 um, where the pins of a column of SRAMs routed
set ::sram_grid 6.9
set ::sram_offset 0.8
set ::sram_height $sram_height
proc sram_y_for_top {top} {
  set snapped [expr {round(($top - $::sram_offset) / $::sram_grid) * $::sram_grid + $::sram_offset}]
  return [expr {$snapped - $::sram_height}]
}

# row buffer r east of partition r, centred on it
for {set row 0} {$row < 4} {incr row} {
  set partition_top [expr {$stack_y + (3 - $row) * $stack_step + $partition_height}]
  set top [expr {$partition_top - ($partition_height - $sram_height) / 2.0}]
  place_at [find_instance *u_row_buffer$row* sky130_sram*] $row_buffer_x [sram_y_for_top $top]
}

# bucket and table column, buckets north, each pair read from its east face by the merge
set sram_step [expr {ceil(($sram_height + $::env(SRAM_GAP_MIN)) / $::sram_grid) * $::sram_grid}]
set column_top [expr {$core_center + (3 * $sram_step + $sram_height) / 2.0}]
set index 0
foreach name {u_bucket_lo u_bucket_hi u_table_lo u_table_hi} {
  set top [expr {$column_top - $index * $sram_step}]
  place_at [find_instance *${name}* sky130_sram*] $sram_column_x [sram_y_for_top $top]
  incr index
}
utl::info FLW 9217 [format "macros: bucket and table SRAMs %.2f um apart" [expr {$sram_step - $sram_height}]]

# PHY on the east edge, its centre a third of the way up, so the lanes turn round its south end
set phy_y [expr {$::core_y0 + round(($core_height / 3.0 - $phy_height / 2.0) / 2.72) * 2.72}]
set phy [find_instance u_phy serdes_phy]
place_at $phy $phy_x $phy_y

# PHY keep-out
# a halo cuts the rows and so keeps taps out, and a hard blockage over the same area keeps cells out
set keepout $::env(PHY_KEEPOUT)
set keepout_dbu [expr {round($keepout * $dbu)}]
odb::dbBox_create $phy $keepout_dbu $keepout_dbu $keepout_dbu $keepout_dbu
set box [$phy getBBox]
blockage [expr {double([$box xMin]) / $dbu - $keepout}] [expr {double([$box yMin]) / $dbu - $keepout}] \
  $::core_x1 [expr {double([$box yMax]) / $dbu + $keepout}] 0

# narrow channels between stacked macros
# soft blockages keep the placer out of the channels, which carry the clock ribs and the SRAM pin faces and
# otherwise overflow in global routing at their mouths
for {set row 0} {$row < 3} {incr row} {
  set y0 [expr {$stack_y + (3 - $row) * $stack_step - ($stack_step - $partition_height)}]
  blockage $partition_x $y0 [expr {$partition_x + $partition_width}] [expr {$stack_y + (3 - $row) * $stack_step}] 1
}
set narrow 100.0
foreach upper {u_bucket_lo u_bucket_hi u_table_lo u_row_buffer0 u_row_buffer1 u_row_buffer2} \
        lower {u_bucket_hi u_table_lo u_table_hi u_row_buffer1 u_row_buffer2 u_row_buffer3} {
  set upper_box [[find_instance *${upper}* sky130_sram*] getBBox]
  set lower_box [[find_instance *${lower}* sky130_sram*] getBBox]
  set y0 [expr {double([$lower_box yMax]) / $dbu}]
  set y1 [expr {double([$upper_box yMin]) / $dbu}]
  if {$y1 - $y0 < $narrow} {
    blockage [expr {double([$upper_box xMin]) / $dbu}] $y0 [expr {double([$upper_box xMax]) / $dbu}] $y1 1
  }
}
