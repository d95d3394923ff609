kind = "block"
kit = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.serdes_phy = 21.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "s_data*"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "s_valid"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "s_ready"
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.7]

[[goal]]
figure = "bench_issue_rate_pct"
min = 95

[[goal]]
figure = "die_area_um2"
max = 12130000
