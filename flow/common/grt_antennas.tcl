# antenna repair
repair_antennas -iterations 5 -ratio_margin 30
utl::info FLW 9161 "Placement violations [check_placement -verbose]."
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# timing at each corner
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_grt_timing.rpt w]
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts $report [format "%s worst setup slack %.3f ns" $corner [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
  puts $report [format "%s worst hold slack %.3f ns" $corner [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
puts $report [format "setup tns %.3f ns" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_grt_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > $::env(REPORTS_DIR)/5_grt_hold_paths.rpt
tee -file $::env(REPORTS_DIR)/5_grt_skew.rpt {report_clock_skew -setup -scenes slow -digits 3}
tee -append -file $::env(REPORTS_DIR)/5_grt_skew.rpt {report_clock_latency -scenes slow -digits 3}
