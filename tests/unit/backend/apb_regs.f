rtl/fulton_pkg.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/apb_regs.sv
tests/unit/backend/apb_regs_tb.sv
