{
  "top": "cpa_engine",
  "files": [
    "build/final_lp_eco/src/rtl/revision_final.sv",
    "build/final_lp_eco/src/rtl/sync_2ff.sv",
    "build/final_lp_eco/src/rtl/reset_sync.sv",
    "build/final_lp_eco/src/rtl/clock_gate.sv",
    "build/final_lp_eco/src/rtl/lp/sram_512x32.sv",
    "build/final_lp_eco/src/rtl/sincos.sv",
    "build/final_lp_eco/src/rtl/nco.sv",
    "build/final_lp_eco/src/rtl/lp/carrier_loop.sv",
    "build/final_lp_eco/src/rtl/mixer.sv",
    "build/final_lp_eco/src/rtl/halfband.sv",
    "build/final_lp_eco/src/rtl/lp/rate_loop.sv",
    "build/final_lp_eco/src/rtl/lp/farrow.sv",
    "build/final_lp_eco/src/rtl/lp/normalizer.sv",
    "build/final_lp_eco/src/rtl/lp/accumulator.sv",
    "build/final_lp_eco/src/rtl/lp/drain.sv",
    "build/final_lp_eco/src/rtl/lp/reg_port.sv",
    "build/final_lp_eco/src/rtl/lp/reg_bank.sv",
    "build/final_lp_eco/src/rtl/lp/cpa_engine.sv"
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
      "build/final_lp_eco/src/tb/cpa_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/final_lp_eco/src/tests/cases",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=final/workload",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/pages",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/registers +then=final/cut_runs",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/core_reset",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/host_reset",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/burst_late",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/burst_early +then=final/tracking",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/min_window +then=final/loop_reset_idle",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/dark +then=final/loop_reset_slip",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/saturation +then=final/pair",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/toggle +then=final/loop_reset_take",
      "+cases=build/final_lp_eco/src/tests/cases/ +case=final/enable_after_off +then=final/slips_after_close"
    ]
  },
  "spec": "build/final_lp_eco/src/doc/specification.rst",
  "model": "build/final_lp_eco/src/model/engine.py",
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
