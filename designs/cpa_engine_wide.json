{
  "top": "cpa_engine",
  "files": [
    "build/wide/src/rtl/revision_final.sv",
    "build/wide/src/rtl/sync_2ff.sv",
    "build/wide/src/rtl/reset_sync.sv",
    "build/wide/src/rtl/clock_gate.sv",
    "build/wide/src/rtl/lp/sram_512x32.sv",
    "build/wide/src/rtl/sincos.sv",
    "build/wide/src/rtl/nco.sv",
    "build/wide/src/rtl/lp/carrier_loop.sv",
    "build/wide/src/rtl/mixer.sv",
    "build/wide/src/rtl/halfband.sv",
    "build/wide/src/rtl/lp/rate_loop.sv",
    "build/wide/src/rtl/lp/farrow.sv",
    "build/wide/src/rtl/lp/normalizer.sv",
    "build/wide/src/rtl/lp/accumulator.sv",
    "build/wide/src/rtl/lp/drain.sv",
    "build/wide/src/rtl/lp/reg_port.sv",
    "build/wide/src/rtl/lp/reg_bank.sv",
    "build/wide/src/rtl/lp/cpa_engine.sv"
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
      "build/wide/src/tb/cpa_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/wide/src/tests/cases",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=final/workload",
      "+cases=build/wide/src/tests/cases/ +case=final/pages",
      "+cases=build/wide/src/tests/cases/ +case=final/registers +then=final/cut_runs",
      "+cases=build/wide/src/tests/cases/ +case=final/core_reset",
      "+cases=build/wide/src/tests/cases/ +case=final/host_reset",
      "+cases=build/wide/src/tests/cases/ +case=final/burst_late",
      "+cases=build/wide/src/tests/cases/ +case=final/burst_early +then=final/tracking",
      "+cases=build/wide/src/tests/cases/ +case=final/min_window +then=final/loop_reset_idle",
      "+cases=build/wide/src/tests/cases/ +case=final/dark +then=final/loop_reset_slip",
      "+cases=build/wide/src/tests/cases/ +case=final/saturation +then=final/pair",
      "+cases=build/wide/src/tests/cases/ +case=final/toggle +then=final/loop_reset_take",
      "+cases=build/wide/src/tests/cases/ +case=final/enable_after_off +then=final/slips_after_close"
    ]
  },
  "spec": "build/wide/src/doc/specification.rst",
  "model": "build/wide/src/model/engine.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config_wide.mk",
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
