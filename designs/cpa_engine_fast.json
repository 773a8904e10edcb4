{
  "top": "cpa_engine",
  "files": [
    "rtl/revision_final.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/fast/sram_512x32.sv",
    "rtl/fast/sincos.sv",
    "rtl/fast/nco.sv",
    "rtl/fast/carrier_loop.sv",
    "rtl/fast/mixer.sv",
    "rtl/fast/halfband.sv",
    "rtl/fast/rate_loop.sv",
    "rtl/fast/farrow.sv",
    "rtl/fast/normalizer.sv",
    "rtl/fast/accumulator.sv",
    "rtl/fast/drain.sv",
    "rtl/fast/reg_port.sv",
    "rtl/fast/reg_bank.sv",
    "rtl/fast/cpa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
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
      "build/fast/src/tb/cpa_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fast/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+cases=build/fast/src/tests/cases/ +case=final/workload",
      "+cases=build/fast/src/tests/cases/ +case=final/pages",
      "+cases=build/fast/src/tests/cases/ +case=final/registers +then=final/cut_runs",
      "+cases=build/fast/src/tests/cases/ +case=final/core_reset",
      "+cases=build/fast/src/tests/cases/ +case=final/host_reset",
      "+cases=build/fast/src/tests/cases/ +case=final/burst_late",
      "+cases=build/fast/src/tests/cases/ +case=final/burst_early +then=final/tracking",
      "+cases=build/fast/src/tests/cases/ +case=final/min_window +then=final/loop_reset_idle",
      "+cases=build/fast/src/tests/cases/ +case=final/dark +then=final/loop_reset_slip",
      "+cases=build/fast/src/tests/cases/ +case=final/saturation +then=final/pair",
      "+cases=build/fast/src/tests/cases/ +case=final/toggle +then=final/loop_reset_take",
      "+cases=build/fast/src/tests/cases/ +case=final/enable_after_off +then=final/slips_after_close"
    ]
  },
  "spec": "build/fast/src/doc/specification.rst",
  "model": "build/fast/src/model/engine.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config_fast.mk",
    "sdc": [
      "constraints/func_fast.sdc"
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
