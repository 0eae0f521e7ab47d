{
  "top": "gmvc",
  "files": [
    "rtl/gmvc_sync.sv",
    "rtl/gmvc_ring_node.sv",
    "rtl/gmvc_sram_256x64.sv",
    "rtl/gmvc_reset_sync.sv",
    "rtl/gmvc_clock_gate.sv",
    "rtl/gmvc_sram_128x64.sv",
    "rtl/gmvc_fill_decoder.sv",
    "rtl/gmvc_bank_lookup.sv",
    "rtl/gmvc_bank_mshr.sv",
    "rtl/gmvc_bank_result.sv",
    "rtl/gmvc_bank_ring.sv",
    "rtl/gmvc_bank.sv",
    "rtl/gmvc_intake.sv",
    "rtl/gmvc_xbar.sv",
    "rtl/gmvc_collect.sv",
    "rtl/gmvc_fill_server.sv",
    "rtl/gmvc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gmvc_tb",
    "files": [
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/gmvc_ref_pkg.sv",
      "tb/gmvc_stim_pkg.sv",
      "tb/gmvc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=misses",
      "+test=loads",
      "+test=parity",
      "+test=parity_saturate",
      "+test=ring",
      "+test=fill_hazards",
      "+test=mesh",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/gmvc_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "gmvc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/gmvc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_distinct_bank_triangles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
