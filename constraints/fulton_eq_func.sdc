# Fulton-EQ functional mode, 1.2 GHz speed grade (833.3 ps)
# Synthesis, the layout, its reports and the views are built and timed with this file. The 1.2 GHz
# configuration signs off with it.
set clk_period 833.3

set constraint_dir constraints
if {[info exists ::env(FULTON_CONSTRAINTS)]} {
  set constraint_dir $::env(FULTON_CONSTRAINTS)
}

source $constraint_dir/fulton_eq_func_mode.sdc
