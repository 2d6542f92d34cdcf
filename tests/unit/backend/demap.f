rtl/fulton_pkg.sv
tb/models/icg_cell.sv
rtl/clock_gate.sv
rtl/demap_order.sv
rtl/demap_llr.sv
rtl/demap.sv
tests/unit/backend/demap_tb.sv
