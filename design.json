{
  "top": "rasterizer",
  "files": [
    "rtl/common/raster_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_32x512.sv",
    "rtl/common/serdes_phy.sv",
    "rtl/edge_unit/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rasterizer_tb",
    "files": [
      "build/bench_src/tb/phy_sim_pkg.sv",
      "build/bench_src/tb/rasterizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=packets",
      "+test=bands",
      "+test=wide",
      "+test=marker",
      "+test=ready",
      "+test=vertical",
      "+test=overflow",
      "+test=lock",
      "+test=reset",
      "+test=workload",
      "+test=underrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rasterizer_model.py",
  "macros": [
    "edge_unit",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "serdes_phy"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/rasterizer/config.mk",
    "sdc": [
      "constraints/rasterizer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
