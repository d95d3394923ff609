include = "signoff/edge_unit.limits.toml"
design = "designs/edge_unit.json"
patience = 3

[files]
synth = "build/edge_unit/results/sky130hd/edge_unit/base/1_synth.v"
odb = "build/edge_unit/results/sky130hd/edge_unit/base/6_final.odb"
gds = "build/edge_unit/results/sky130hd/edge_unit/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edge_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edge_unit_shift.sdc"]

# the partition is tested where it stands, by the top's bench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "serdes_phy"
lef = "views/serdes_phy/serdes_phy.lef"
lib = { slow = "views/serdes_phy/serdes_phy_ss.lib", typical = "views/serdes_phy/serdes_phy_tt.lib", fast = "views/serdes_phy/serdes_phy_ff.lib" }
model = ["tb/serdes_phy_model.sv"]

[[allow]]
what = "unread_input"
names = ["bc_data[63]"]
reason = "bit 63 marks a packet on the stream, which the top has decoded into bc_kind before the broadcast; no table entry or configuration command uses it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# port budgets of the partition, derived from the top's paths in the constraints document
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "row*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "gray_*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "saturated"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 15.0]

# own checks seen to fail on a planted fault, with the routed database
[[fault]]
name = "scan_enable_tied_low"
build = "python3 -B scripts/scan_faults.py --top edge_unit --fault sce-low --chain 0 --out build/edge_unit/results/sky130hd/edge_unit/base/6_final.v build/edge_unit/results/sky130hd/edge_unit/base/6_final.v"
command = "make scan-shift-edge_unit"
says = "SCAN SHIFT edge_unit FAIL"
needs = ["build/edge_unit/results/sky130hd/edge_unit/base/6_final.v"]
release = true

[[fault]]
name = "routing_layer_setting"
build = "sed -i 's/^export MAX_ROUTING_LAYER = met4/export MAX_ROUTING_LAYER = met3/' flow/edge_unit/config.mk"
command = "openroad -python -exit scripts/check_floorplan.py --odb build/edge_unit/results/sky130hd/edge_unit/base/3_place.odb --synth-odb build/edge_unit/results/sky130hd/edge_unit/base/1_synth.odb --config flow/edge_unit/config.mk --utilization 50 --aspect 0.5 --max-layer met4 --chains 2 --max-chain 3500"
says = "FAIL flow setting MAX_ROUTING_LAYER = met3, target met4"
needs = ["build/edge_unit/results/sky130hd/edge_unit/base/3_place.odb", "build/edge_unit/results/sky130hd/edge_unit/base/1_synth.odb"]
release = true
