include = "signoff/rasterizer.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/rasterizer/results/sky130hd/rasterizer/base/1_synth.v"
odb = "build/rasterizer/results/sky130hd/rasterizer/base/6_final.odb"
gds = "build/rasterizer/results/sky130hd/rasterizer/base/6_final.gds"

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
model = ["tb/serdes_phy_model.sv"]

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

# own checks seen to fail on a planted fault, with the routed databases
[[fault]]
name = "status_reset_tied_off"
build = "python3 -B scripts/reset_fault.py --port status[0] --out build/rasterizer/results/sky130hd/rasterizer/base/6_final.v build/rasterizer/results/sky130hd/rasterizer/base/6_final.v"
command = "make reset-xcheck"
says = "RESET X CHECK FAIL"
needs = ["build/rasterizer/results/sky130hd/rasterizer/base/6_final.v", "build/edge_unit/results/sky130hd/edge_unit/base/6_final.v"]
release = true

[[fault]]
name = "chain_scan_enable_low"
build = "python3 -B scripts/scan_faults.py --top rasterizer --fault sce-low --chain 10 --out build/rasterizer/results/sky130hd/rasterizer/base/6_final.v build/rasterizer/results/sky130hd/rasterizer/base/6_final.v"
command = "make scan-shift-rasterizer"
says = "SCAN SHIFT rasterizer FAIL"
needs = ["build/rasterizer/results/sky130hd/rasterizer/base/6_final.v", "build/edge_unit/results/sky130hd/edge_unit/base/6_final.v"]
release = true

[[fault]]
name = "partition_netlist_as_top"
build = "cp build/edge_unit/results/sky130hd/edge_unit/base/1_synth.odb build/rasterizer/results/sky130hd/rasterizer/base/1_synth.odb"
command = "make rasterizer-utilization"
says = "FAIL starting utilization"
needs = ["build/edge_unit/results/sky130hd/edge_unit/base/1_synth.odb", "build/rasterizer/results/sky130hd/rasterizer/base/6_final.odb"]
release = true

[[fault]]
name = "routing_layer_setting"
build = "sed -i 's/^export MAX_ROUTING_LAYER = met5/export MAX_ROUTING_LAYER = met4/' flow/rasterizer/config.mk"
command = "openroad -python -exit scripts/check_floorplan.py --odb build/rasterizer/results/sky130hd/rasterizer/base/3_place.odb --synth-odb build/rasterizer/results/sky130hd/rasterizer/base/1_synth.odb --config flow/rasterizer/config.mk --utilization 44 --aspect 0.6667 --max-layer met5 --macro-orient '*=R0' --halo 'u_phy=25' --chains 4 --first-chain 8 --max-chain 3500"
says = "FAIL flow setting MAX_ROUTING_LAYER = met4, target met5"
needs = ["build/rasterizer/results/sky130hd/rasterizer/base/3_place.odb", "build/rasterizer/results/sky130hd/rasterizer/base/1_synth.odb"]
release = true

[[fault]]
name = "period_9ns_in_flat_timing"
build = "sed -i 's/^create_clock -name clk -period 13.333/create_clock -name clk -period 9.0/' constraints/rasterizer_func.sdc"
command = "make flat-timing-func-slow FLAT_JOBS=2"
says = "FAIL flat timing func slow: setup slack"
needs = ["build/rasterizer/results/sky130hd/rasterizer/base/6_final.odb", "build/edge_unit/results/sky130hd/edge_unit/base/6_final.odb"]
release = true
