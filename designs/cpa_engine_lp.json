{
  "top": "cpa_engine",
  "files": [
    "rtl/revision_final.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lp/sram_512x32.sv",
    "rtl/sincos.sv",
    "rtl/nco.sv",
    "rtl/lp/carrier_loop.sv",
    "rtl/mixer.sv",
    "rtl/halfband.sv",
    "rtl/lp/rate_loop.sv",
    "rtl/lp/farrow.sv",
    "rtl/lp/normalizer.sv",
    "rtl/lp/accumulator.sv",
    "rtl/lp/drain.sv",
    "rtl/lp/reg_port.sv",
    "rtl/lp/reg_bank.sv",
    "rtl/lp/cpa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpa_engine_tb",
    "files": [
      "tb/cpa_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=final/workload",
      "+case=final/pages",
      "+case=final/registers",
      "+case=final/core_reset",
      "+case=final/host_reset",
      "+case=final/burst_late",
      "+case=final/burst_early",
      "+case=final/min_window",
      "+case=final/dark",
      "+case=final/saturation",
      "+case=final/toggle",
      "+case=final/enable_after_off",
      "+case=final/loop_reset_take",
      "+case=final/loop_reset_slip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config_lp.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
