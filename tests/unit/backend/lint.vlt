`verilator_config
// Package constants are used by other units, and the cell models keep their kit names.
lint_off -rule UNUSEDPARAM -file "*fulton_pkg.sv"
lint_off -rule DECLFILENAME -file "*tb/models/*"
