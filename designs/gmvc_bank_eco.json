{
  "top": "gmvc_bank",
  "files": [
    "build/eco/src/rtl/gmvc_sync.sv",
    "build/eco/src/rtl/gmvc_ring_node.sv",
    "build/eco/src/rtl/gmvc_clock_gate.sv",
    "build/eco/src/rtl/gmvc_sram_256x64.sv",
    "build/eco/src/rtl/gmvc_fill_decoder.sv",
    "build/eco/src/rtl/gmvc_bank_lookup.sv",
    "build/eco/src/rtl/gmvc_bank_mshr.sv",
    "build/eco/src/rtl/gmvc_bank_result.sv",
    "build/eco/src/rtl/gmvc_bank_ring.sv",
    "build/eco/src/rtl/gmvc_bank.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gmvc_tb",
    "files": [
      "build/eco/src/rtl/gmvc_reset_sync.sv",
      "build/eco/src/rtl/gmvc_sram_128x64.sv",
      "build/eco/src/rtl/gmvc_intake.sv",
      "build/eco/src/rtl/gmvc_xbar.sv",
      "build/eco/src/rtl/gmvc_collect.sv",
      "build/eco/src/rtl/gmvc_fill_server.sv",
      "build/eco/src/rtl/gmvc.sv",
      "build/eco/src/tb/macros/fakeram_256x64.v",
      "build/eco/src/tb/macros/fakeram7_128x64.v",
      "build/eco/src/tb/gmvc_ref_pkg.sv",
      "build/eco/src/tb/gmvc_stim_pkg.sv",
      "build/eco/src/tb/gmvc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
  "model": "build/eco/src/tb/gmvc_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/settings.tcl",
    "sdc": [
      "constraints/gmvc_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
