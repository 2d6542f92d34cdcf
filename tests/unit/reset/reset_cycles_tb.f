rtl/fulton_pkg.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/sram_256x256.sv
rtl/sram_256x64.sv
rtl/apb_regs.sv
rtl/eq_ingest.sv
rtl/eq_weights.sv
rtl/eq_mac.sv
rtl/bin_buffer.sv
rtl/symbol_control.sv
rtl/idft_rotate_multiply.sv
rtl/idft_rotate_square.sv
rtl/idft_twiddle.sv
rtl/idft_twiddle_multiply.sv
rtl/idft_butterfly.sv
rtl/idft_walker.sv
rtl/idft_engine.sv
rtl/demap_divider.sv
rtl/demap_scale.sv
rtl/demap_order.sv
rtl/demap_llr.sv
rtl/demap.sv
rtl/fulton_eq.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x64.sv
tb/models/icg_cell.sv
tests/unit/reset/reset_cycles_tb.sv
