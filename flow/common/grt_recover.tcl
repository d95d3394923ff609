# power recovery
# Cells on paths with positive setup slack are sized down to cells no wider than themselves, one driver a path,
# and a change is kept only where the worst slack and the total negative slack do not move. The flow's own
# step (RECOVER_POWER) stops at its report_power, which asks for a scene when two corners are loaded.
estimate_parasitics -global_routing
set power_before [sta::design_power [sta::find_scene slow]]
global_route -start_incremental
repair_timing -recover_power $::env(GRT_RECOVER_POWER_PERCENT) -verbose
# the smaller drivers left long top-level nets over the 1.0 ns slew limit (59 pins at sign-off, up to 1.197 ns),
# so the design repair runs again on the new sizes
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
estimate_parasitics -global_routing
set power_after [sta::design_power [sta::find_scene slow]]
utl::info FLW 9171 [format "power recovery: %.3f to %.3f mW at the slow corner, default activity" \
  [expr {1e3 * [lindex $power_before 3]}] [expr {1e3 * [lindex $power_after 3]}]]

source $::env(COMMON_FLOW)/grt_antennas.tcl
