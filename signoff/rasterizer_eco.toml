include = "signoff/rasterizer.limits.toml"
design = "eco/design.json"
patience = 6

# release 1.1: the status patch on the routed 1.0 top (flow/eco), against the patched RTL's synthesis
[files]
synth = "build/eco/synth/results/sky130hd/rasterizer/base/1_synth.v"
odb = "build/eco/layout/results/sky130hd/rasterizer/base/6_final.odb"
gds = "build/eco/layout/results/sky130hd/rasterizer/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rasterizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rasterizer_shift.sdc"]

# the LEFs are the flow's run-time copies, with a gate area on each input for antenna repair
[[macro]]
name = "edge_unit"
lef = "build/rasterizer/kit/edge_unit.lef"
gds = "build/edge_unit/results/sky130hd/edge_unit/base/6_final.gds"
lib = { slow = "build/edge_unit/abstract/edge_unit_slow.lib", typical = "build/edge_unit/abstract/edge_unit_typical.lib", fast = "build/edge_unit/abstract/edge_unit_fast.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rasterizer/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "serdes_phy"
lef = "views/serdes_phy/serdes_phy.lef"
lib = { slow = "views/serdes_phy/serdes_phy_ss.lib", typical = "views/serdes_phy/serdes_phy_tt.lib", fast = "views/serdes_phy/serdes_phy_ff.lib" }
model = ["build/eco/src/tb/serdes_phy_model.sv"]

# the clock on the PHY's lock pin only gives the timer a start for the bound on the asynchronous lock net
# (constraints document, asynchronous inputs); its period sets edges that the bound ignores
[[timing.clock]]
name = "phy_lock"
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.analog_port]]
name = ["phy_lane_p*", "phy_lane_n*"]
reason = "the PHY's serial lanes leave the block as analog pins with no timing of their own"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy/lock"]
reason = "the PHY's lock status is asynchronous"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset port is asynchronous and enters through reset_sync"

# the kit's SRAM view limits its input pins to a 0.04 ns slew, which no cell of the library drives; the pins are
# held to the constraints' 1.0 ns instead, as the flow's run-time copy of the view is
[[timing.macro_pin]]
name = ["*/u_sram/addr0*", "*/u_sram/addr1*", "*/u_sram/din0*", "*/u_sram/csb0", "*/u_sram/csb1", "*/u_sram/web0", "*/u_sram/wmask0*"]
reason = "the SRAM view's 0.04 ns input slew limit is met by no sky130hd cell"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# ports that the specification leaves to the project
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "s_data*"
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "s_valid"
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "s_ready"
modes = ["shift"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "status*"
modes = ["shift"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 6.7]


# every 1.0 cell keeps its place, and the clock tree its cells, places and sinks
[frozen]
start = "build/rasterizer/results/sky130hd/rasterizer/base/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
    # the six tie cells that held status bits 13:8 low, removed with the nets they drove
    "rasterizer_25", "rasterizer_26", "rasterizer_27", "rasterizer_28", "rasterizer_29", "rasterizer_30",
    # the seven new registers, each a new sink on a leaf of the 1.0 tree near it
    "u_phy_feeder/in_flight*", "u_status_block/waiting*", "u_status_block/underrun*",
]
reason = "the patch removes the tie cells of status bits 13:8 and clocks its seven new registers from leaves of the existing tree"

# the patch as planned: seven registers, about 30 copied gates, six port buffers and one on the chain, a buffer
# beside each of up to 20 1.0 nets that the cones read from afar, and up to 120 repair buffers on the new wire (the
# five count bits run about 3 mm from the feeder to the status block, at the flow's 50% slew margin), with room
# for diodes; more would mean that the patch copied logic beyond its cones
[[goal]]
figure = "cells_added"
max = 200

# every 1.0 cell is locked while the new ones are legalized
[[goal]]
figure = "cells_moved"
max = 0

# the new nets, one for each added cell, the 1.0 nets that gained or lost a pin (those the cones read, the leaf
# clocks, resets and scan enables of the new registers, the chain's end and the six port nets), and the 1.0 nets
# that the detailed router takes up and lays again beside them (about 100 in p7); more would mean that routing
# reached well beyond the patch
[[goal]]
figure = "nets_rerouted"
max = 300

# release 1.1 changes only the feeder, the status block, the ingest and the top, so mutants are drawn there

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged since release 1.0, whose own configuration drew its mutants"

[[mutants.keep]]
module = "sync_2ff"
reason = "unchanged since release 1.0, whose own configuration drew its mutants"

[[mutants.keep]]
module = "edge_unit"
reason = "unchanged since release 1.0, whose own configuration drew its mutants"

[[mutants.keep]]
module = "active_edge_table"
reason = "unchanged since release 1.0, whose own configuration drew its mutants"

[[mutants.keep]]
module = "band_sequencer"
reason = "unchanged since release 1.0, whose own configuration drew its mutants"

[[mutants.keep]]
module = "edge_bucket"
reason = "unchanged since release 1.0, whose own configuration drew its mutants"

[[mutants.keep]]
module = "row_buffer"
reason = "unchanged since release 1.0, whose own configuration drew its mutants"

# own checks on the ECO's layout seen to fail on a planted fault
[[fault]]
name = "underrun_reset_tied_off"
build = "python3 -B scripts/reset_fault.py --port status[13] --out build/eco/layout/results/sky130hd/rasterizer/base/6_final.v build/eco/layout/results/sky130hd/rasterizer/base/6_final.v"
command = "make eco-reset-xcheck"
says = "RESET X CHECK FAIL"
needs = ["build/eco/layout/results/sky130hd/rasterizer/base/6_final.v", "build/edge_unit/results/sky130hd/edge_unit/base/6_final.v"]
release = true

[[fault]]
name = "chain_scan_enable_low"
build = "python3 -B scripts/scan_faults.py --top rasterizer --fault sce-low --chain 10 --out build/eco/layout/results/sky130hd/rasterizer/base/6_final.v build/eco/layout/results/sky130hd/rasterizer/base/6_final.v"
command = "make eco-scan-shift"
says = "SCAN SHIFT rasterizer FAIL"
needs = ["build/eco/layout/results/sky130hd/rasterizer/base/6_final.v", "build/edge_unit/results/sky130hd/edge_unit/base/6_final.v"]
release = true

[[fault]]
name = "period_9ns_in_eco_flat_timing"
build = "sed -i 's/^create_clock -name clk -period 13.333/create_clock -name clk -period 9.0/' constraints/rasterizer_func.sdc"
command = "make eco-flat-timing-func-slow FLAT_JOBS=2"
says = "FAIL flat timing func slow: setup slack"
needs = ["build/eco/layout/results/sky130hd/rasterizer/base/6_final.odb", "build/edge_unit/results/sky130hd/edge_unit/base/6_final.odb"]
release = true
