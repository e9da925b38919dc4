{
  "top": "imola_cqs",
  "files": [
    "rtl/cqs_pkg.sv",
    "rtl/cqs_sync.sv",
    "rtl/cqs_clock_gate.sv",
    "rtl/cqs_sram_256x128.sv",
    "rtl/cqs_sram_256x64.sv",
    "rtl/cqs_sram_256x34.sv",
    "rtl/cqs_free_map.sv",
    "rtl/cqs_ingress.sv",
    "rtl/cqs_rsp_buffer.sv",
    "rtl/cqs_event_in.sv",
    "rtl/cqs_ctx_bank.sv",
    "rtl/cqs_bank_xbar.sv",
    "rtl/cqs_drr_sched.sv",
    "rtl/cqs_capsule.sv",
    "rtl/cqs_age_timer.sv",
    "rtl/cqs_ahb_regs.sv",
    "rtl/imola_cqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "imola_cqs_tb",
    "files": [
      "tb/cqs_ref_model.sv",
      "tb/imola_cqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_queue",
      "+test=random +seed=1",
      "+test=random +seed=2 +stall=1",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=limits",
      "+test=coalesce",
      "+test=races",
      "+test=link_storm",
      "+test=sq_head"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cqs_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/imola_cqs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_capsule",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
