# Fulton-EQ scan shift mode

set clk_period 10000.0
set apb_clk_period 10000.0

set bin_input 2500.0
set weight_input 2500.0
set weight_output 2500.0
set llr_input 2500.0
set llr_output 2500.0
set apb_input 2500.0
set apb_output 2500.0
set other_input 2500.0
set other_output 2500.0

set constraint_dir constraints
if {[info exists ::env(FULTON_CONSTRAINTS)]} {
  set constraint_dir $::env(FULTON_CONSTRAINTS)
}

source $constraint_dir/fulton_eq_clocks.sdc

# Hold scan_en high, since this mode times the chains alone.
set_case_analysis 1 [get_ports scan_en]

source $constraint_dir/fulton_eq_core_ports.sdc
source $constraint_dir/fulton_eq_apb_ports.sdc
source $constraint_dir/fulton_eq_crossings.sdc
