set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of every instance
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match BLOCK* [$master getType]]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# margins on the site and row grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]

# solve (aspect * H - 2 mx) (H - 2 my) = core area for the die height H, then round the core to whole rows
set aspect $::env(DIE_ASPECT)
set a $aspect
set b [expr {-(2.0 * $margin_x + 2.0 * $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {round(($die_height - 2.0 * $margin_y) / $row_height)}]
set die_height [expr {round(($rows * $row_height + 2.0 * $margin_y) * 100) / 100.0}]
set die_width [expr {round($aspect * $die_height * 200) / 200.0}]
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
unset ::env(CORE_UTILIZATION)

utl::info FLW 9201 [format "core size: cells %.0f um2, macros %.0f um2, target core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_target [expr {$utilization * 100}]]
utl::info FLW 9202 [format "core size: die %.2f x %.2f um, core %.2f x %.2f um (%d rows), starting utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $rows [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
