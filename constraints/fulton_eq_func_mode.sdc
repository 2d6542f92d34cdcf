# Fulton-EQ functional mode, common to both speed grades
# The grade's file sets clk_period and constraint_dir, then sources this one. Port budgets stay in
# picoseconds as the specification gives them, whatever the grade.
set apb_clk_period 5000.0

set bin_input 445.0
set weight_input 340.0
set weight_output 340.0
set llr_input 400.0
set llr_output 400.0
set apb_input 2000.0
set apb_output 2000.0
set other_input 340.0
set other_output 400.0

source $constraint_dir/fulton_eq_clocks.sdc

# Hold scan_en low in sign-off alone. The flow leaves it free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Bound scan_en by the shift budget in the layout
# scan_en changes only in shift, where it has 2.5 ns of the 10 ns period outside the block. Timed at
# speed, its 32,500 scan and clock-gate test enables held the placement and tree repairs far from
# their target. Synthesis, which has no OpenROAD database, keeps the port's plain budget.
if {![info exists ::env(SIGNOFF_MODE)] && [llength [info commands ord::get_db]]} {
  set_max_delay [expr {10000.0 - 2500.0 + $other_input}] -from [get_ports scan_en]
}

source $constraint_dir/fulton_eq_core_ports.sdc
source $constraint_dir/fulton_eq_apb_ports.sdc
source $constraint_dir/fulton_eq_crossings.sdc
