rtl/clock_gate.sv
tb/models/icg_cell.sv
rtl/eq_ingest.sv
rtl/eq_weights.sv
rtl/eq_mac.sv
tests/unit/mac/mac_tb.sv
