{
  "top": "hga_tile",
  "files": [
    "rtl/hga_pkg.sv",
    "rtl/hga_reset_sync.sv",
    "rtl/hga_clock_gate.sv",
    "rtl/hga_sram_feat.sv",
    "rtl/hga_sram_weight.sv",
    "rtl/hga_sram_adj.sv",
    "rtl/hga_version_ties.sv",
    "rtl/hga_ctrl.sv",
    "rtl/hga_fetch.sv",
    "rtl/hga_xbar.sv",
    "rtl/hga_mac.sv",
    "rtl/hga_attn.sv",
    "rtl/hga_fuse.sv",
    "rtl/hga_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hga_tile_tb",
    "files": [
      "tb/hga_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skewed",
      "+test=project +then=result_hold",
      "+test=halfswap",
      "+test=edges",
      "+test=shadow",
      "+test=overfill",
      "+test=errors",
      "+test=stalls",
      "+test=reset_core +then=result_reset",
      "+test=reset_cfg",
      "+test=reconfig"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hga_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_at_32_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Memory-Efficiency Optimization and Hardware Design of a Heterogeneous Graph Neural Network Accelerator, sections 2.1 and 2.2"
    ]
  }
}
