# Fulton-EQ functional mode, the specification's 1.125 GHz grade (888.8 ps)
# The 1.125 GHz configuration signs off the same layout with this file.
set clk_period 888.8

set constraint_dir constraints
if {[info exists ::env(FULTON_CONSTRAINTS)]} {
  set constraint_dir $::env(FULTON_CONSTRAINTS)
}

source $constraint_dir/fulton_eq_func_mode.sdc
