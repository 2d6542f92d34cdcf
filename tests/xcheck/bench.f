tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x64.sv
tb/models/icg_cell.sv
tb/fulton_tb_pkg.sv
tb/fulton_eq_tb.sv
