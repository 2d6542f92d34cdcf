rtl/fulton_pkg.sv
rtl/demap_divider.sv
rtl/demap_scale.sv
tests/unit/backend/demap_scale_tb.sv
