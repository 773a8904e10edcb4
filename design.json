{
  "top": "cpa_engine",
  "files": [
    "rtl/revision_base.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sincos.sv",
    "rtl/nco.sv",
    "rtl/carrier_loop.sv",
    "rtl/mixer.sv",
    "rtl/halfband.sv",
    "rtl/rate_loop.sv",
    "rtl/farrow.sv",
    "rtl/accumulator.sv",
    "rtl/drain.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/cpa_engine.sv"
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
      "+case=workload",
      "+case=slips",
      "+case=slips_half",
      "+case=pages",
      "+case=min_length",
      "+case=length_change",
      "+case=scale",
      "+case=registers",
      "+case=core_reset",
      "+case=host_reset",
      "+case=fraction",
      "+case=rate_loop",
      "+case=loop_reset_take",
      "+case=loop_reset_slip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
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
