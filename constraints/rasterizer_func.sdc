source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# mode
# scan_mode low selects reset_sync's outputs over the raw rst_n, as in operation
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps every scan flop on its functional input and every clock gate on its own enable
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# tighter than the kit's 1.5 ns, so that the SRAM pins, whose view stops at 0.04 ns, also see a bound
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
# the PHY's timing is fixed by its team's figures, so it takes the same derate as a typical-only view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */serdes_phy]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */serdes_phy]

set outside [at_mean_arrival clk]

# stream, west edge
set stream_inputs [get_ports {s_data[*] s_valid}]
set_input_delay {*}$outside -max 5.3 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 5.3 [get_ports s_ready]
set_output_delay {*}$outside -min 0.0 [get_ports s_ready]

# status, north edge
set status_outputs [get_ports {status[*] irq}]
set_output_delay {*}$outside -max 6.7 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# reset
# rst_n is asynchronous at the port, and in func it reaches only the first stage of reset_sync, which
# samples it. The clock only gives the port an arrival for the bound below.
set_input_delay 0.0 -clock clk [get_ports rst_n]
# the bound replaces the setup check, so reset_sync sees a change within 5 ns of the port
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# the port changes at any time, so the first stage's hold check has no meaning
set_false_path -hold -from [get_ports rst_n]

# serializer PHY, east edge
# lock changes at any time and has no arc in the PHY's view, so a clock of its own on the pin gives the
# timer a start for the bound below; it reaches no clock pin, and its period only sets the edges, which
# the bound ignores
create_clock -name phy_lock -period 13.333 [get_pins u_phy/lock]
# the bound replaces the setup check on the net to sync_2ff, so the synchronized lock lags by at most
# three cycles
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks phy_lock] -to [get_clocks clk]
# lock changes at any time, so the first stage's hold check has no meaning
set_false_path -hold -from [get_clocks phy_lock] -to [get_clocks clk]
# phy_lane_p and phy_lane_n are the PHY's analog lanes wired straight to the ports (an analog port in
# the sign-off configuration), so they get no output delay

# scan, south edge
# in func the tester leaves scan_in still and reads nothing on scan_out, so both keep the
# half-period budgets of a slow outside path
set_input_delay {*}$outside -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
