# root buffer at the clock pin
# the tree builder leaves the pin net unbuffered, about 1,000 um to its roots at the centre and 0.23 pF on the pin,
# so a slow edge reached the first buffers; a clkbuf_16 beside the pin takes that wire and the top sees one input
set clock_port [[ord::get_db_block] findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {[ord::dbu_to_microns [$pin_box xMax]] + 3.0}]
set root_y [ord::dbu_to_microns [$pin_box yCenter]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[$clock_port getNet] getName]] \
  -location [list $root_x $root_y] -buffer_name clkbuf_root_clk

source $::env(COMMON_FLOW)/cts_repair.tcl
