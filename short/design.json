{
  "top": "pnc",
  "files": [
    "build/short/src/rtl/pnc_clock_gate.sv",
    "build/short/src/rtl/pnc_sync.sv",
    "build/short/src/rtl/pnc_reset_sync.sv",
    "build/short/src/rtl/pnc_step_reg.sv",
    "build/short/src/rtl/pnc_sincos.sv",
    "build/short/src/rtl/pnc_sram_1r1w_64x64.sv",
    "build/short/src/rtl/pnc_sram_1rw_128x64.sv",
    "build/short/src/rtl/pnc_input.sv",
    "build/short/src/rtl/pnc_tone_filter.sv",
    "build/short/src/rtl/pnc_pll.sv",
    "build/short/src/rtl/pnc_interp.sv",
    "build/short/src/rtl/pnc_derotator.sv",
    "build/short/src/rtl/pnc_delay_line.sv",
    "build/short/src/rtl/pnc_slice.sv",
    "build/short/src/rtl/pnc_history.sv",
    "build/short/src/rtl/pnc_core_ctrl.sv",
    "build/short/src/rtl/pnc_ring.sv",
    "build/short/src/rtl/pnc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "pnc_tb",
    "files": [
      "build/short/src/tb/pnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/short/src/tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=history",
      "+test=delay",
      "+test=rounding",
      "+test=lock",
      "+test=scan",
      "+test=squelch",
      "+test=lost"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/short/src/model/pnc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "short/constraints/func.sdc",
      "short/constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
