include = "signoff/rasterizer.limits.toml"
design = "eco/design.json"
patience = 6

# release 1.4: mask bit 13 lets underrun raise irq, on the copy that make eco-src patches, as a metal-only ECO on
# release 1.3's routed top (make eco-layout); modes, macros, timing and crossings are the top's (rasterizer.toml)
[files]
synth = "build/eco/synth/results/sky130hd/rasterizer/base/1_synth.v"
odb = "build/eco/layout/results/sky130hd/rasterizer/base/6_final.odb"
gds = "build/eco/layout/results/sky130hd/rasterizer/base/6_final.gds"

# the base layers, placement, pins, outline and clock tree of release 1.3's routed top stay; the ECO only wires
# spare cells that the top already holds
[frozen]
start = "build/rasterizer/results/sky130hd/rasterizer/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]

# a metal-only change takes spare cells and adds none
[[goal]]
figure = "cells_added"
max = 0

# a metal-only change leaves every cell of the base layers in place
[[goal]]
figure = "cells_removed"
max = 0

# a metal-only change moves no cell
[[goal]]
figure = "cells_moved"
max = 0

# a resize changes the base layers
[[goal]]
figure = "cells_resized"
max = 0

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
