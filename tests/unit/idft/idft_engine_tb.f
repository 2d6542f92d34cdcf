rtl/fulton_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/idft_rotate_multiply.sv
rtl/idft_rotate_square.sv
rtl/idft_twiddle.sv
rtl/idft_walker.sv
rtl/idft_twiddle_multiply.sv
rtl/idft_butterfly.sv
rtl/idft_engine.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x256.sv
tb/models/icg_cell.sv
tests/unit/idft/idft_engine_tb.sv
