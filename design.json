{
  "top": "fulton_eq",
  "files": [
    "rtl/fulton_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/apb_regs.sv",
    "rtl/eq_ingest.sv",
    "rtl/eq_weights.sv",
    "rtl/eq_mac.sv",
    "rtl/bin_buffer.sv",
    "rtl/symbol_control.sv",
    "rtl/idft_rotate_multiply.sv",
    "rtl/idft_rotate_square.sv",
    "rtl/idft_twiddle.sv",
    "rtl/idft_twiddle_multiply.sv",
    "rtl/idft_butterfly.sv",
    "rtl/idft_walker.sv",
    "rtl/idft_engine.sv",
    "rtl/demap_divider.sv",
    "rtl/demap_scale.sv",
    "rtl/demap_order.sv",
    "rtl/demap_llr.sv",
    "rtl/demap.sv",
    "rtl/fulton_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fulton_eq_tb",
    "files": [
      "tb/fulton_tb_pkg.sv",
      "tb/fulton_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=2",
      "+test=odd +seed=3",
      "+test=small +seed=4",
      "+test=stall +seed=5",
      "+test=errors +seed=6",
      "+test=apb +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=resets +seed=10",
      "+test=lengths +seed=11",
      "+test=twiddle +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fulton_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fulton_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
