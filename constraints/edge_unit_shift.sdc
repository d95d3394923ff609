source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# mode
# scan_en high puts every scan flop on its chain input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
# write_timing_model counts the clock port's driver into every arc, so the partition's timing views
# are written with ::partition_timing_view set and no driver on clk
if {![info exists ::partition_timing_view] || !$::partition_timing_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set outside [at_mean_arrival clk]

# broadcast bus, west side
set broadcast [get_ports {bc_valid bc_kind[*] bc_pass[*] bc_data[*]}]
set_input_delay {*}$outside -max 6.0 $broadcast
set_input_delay {*}$outside -min 0.0 $broadcast

# reset, west side
# in shift the top passes the tester's rst_n straight through to this port
set_input_delay {*}$outside -max 15.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# row number
# the top ties row to the instance's number, so the budget is that of the broadcast bus beside it
set_input_delay {*}$outside -max 6.0 [get_ports {row[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {row[*]}]

# gray rows and saturation, east side
set finished [get_ports {gray_valid gray_data[*] saturated}]
set_output_delay {*}$outside -max 6.0 $finished
set_output_delay {*}$outside -min 0.0 $finished

# scan, south side
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 15.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 15.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
