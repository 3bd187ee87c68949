{
  "top": "pnc",
  "files": [
    "rtl/pnc_clock_gate.sv",
    "rtl/pnc_sync.sv",
    "rtl/pnc_reset_sync.sv",
    "rtl/pnc_step_reg.sv",
    "rtl/pnc_sincos.sv",
    "rtl/pnc_sram_1r1w_128x64.sv",
    "rtl/pnc_sram_1rw_256x64.sv",
    "rtl/pnc_input.sv",
    "rtl/pnc_tone_filter.sv",
    "rtl/pnc_pll.sv",
    "rtl/pnc_interp.sv",
    "rtl/pnc_derotator.sv",
    "rtl/pnc_delay_line.sv",
    "rtl/pnc_slice.sv",
    "rtl/pnc_history.sv",
    "rtl/pnc_core_ctrl.sv",
    "rtl/pnc_ring.sv",
    "rtl/pnc.sv"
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
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/pnc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
