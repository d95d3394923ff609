{
  "top": "edge_unit",
  "files": [
    "rtl/common/raster_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/edge_unit/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 13.333, "target_ns": 13.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rasterizer_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_32x512.sv",
      "rtl/common/serdes_phy.sv",
      "rtl/top/*.sv",
      "tb/phy_sim_pkg.sv",
      "tb/rasterizer_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_edge_unit0",
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rasterizer_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "serdes_phy"],
  "platform": "sky130hd",
  "flow": {"config": "flow/edge_unit/config.mk", "sdc": ["constraints/edge_unit_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
