source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_paths.rpt w]

# table write port, which routes round the macro from the merge to port 0 on the west face
set table_write [get_pins -quiet {u_active_edge_table/u_table_*/u_sram/csb0 u_active_edge_table/u_table_*/u_sram/addr0[*]
  u_active_edge_table/u_table_*/u_sram/din0[*]}]
set table_read [get_pins -quiet {u_active_edge_table/u_table_*/u_sram/csb1 u_active_edge_table/u_table_*/u_sram/addr1[*]}]
foreach {name pins} [list table_write $table_write table_read $table_read] {
  set path [find_timing_paths -path_delay max -to $pins -scenes slow -sort_by_slack]
  puts $report [format "%s slow setup %.3f ns over %d pins" $name [get_property $path slack] [llength $pins]]
}
report_checks -path_delay max -scenes slow -to $table_write -group_path_count 3 -fields {fanout cap slew} -digits 3

# PHY data and valid pins against the pin's own setup and hold, clocks ideal
set phy_inputs [get_pins {u_phy/data[*] u_phy/valid}]
foreach scene {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -path_delay $delay -to $phy_inputs -scenes $scene -sort_by_slack]
    puts $report [format "phy data/valid %s %s %.3f ns at %s" $scene $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -scenes slow -to $phy_inputs -digits 3
report_checks -path_delay min -scenes fast -to $phy_inputs -digits 3
close $report
