rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/idft_rotate_multiply.sv
rtl/idft_rotate_square.sv
rtl/idft_twiddle.sv
tb/models/fakeram_256x64.sv
tb/models/icg_cell.sv
tests/unit/idft/idft_twiddle_tb.sv
