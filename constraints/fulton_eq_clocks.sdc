# Clocks, margins and port electrical

source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Create both clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_clk_period [get_ports apb_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% on each side, as their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
