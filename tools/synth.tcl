# Fulton-EQ synthesis

# Take the output folder and an optional LAYERS from the command line
set output_dir build/syn
set parameters {}
if {[llength $argv] > 0} { set output_dir [lindex $argv 0] }
if {[llength $argv] > 1} { set parameters [list -parameter LAYERS=[lindex $argv 1]] }
file mkdir $output_dir

set_thread_count 4

# Read the slow corner of every Vt, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Read the layout views for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef

# Bar the cells that the flow bars, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_rst_n}

# Gate the clock of every enable shared by 16 bits or more
# An enable otherwise becomes a hold multiplexer and an inverter on each bit, since the scan flops
# have only a QN output. The gates' test enables are tied low here and joined to scan_en in the
# layout, with the scan flops.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Read the RTL in the order of the design's file list
set design [open design.json]
set design_text [read $design]
close $design
regexp {"files":\s*\[([^\]]*)\]} $design_text -> file_list
set sources [regexp -all -inline {rtl/[\w./]+} $file_list]
foreach source $sources {
  if {![file exists $source]} { error "design.json names $source, which does not exist" }
}
read_rtl -top fulton_eq {*}$parameters {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/fulton_eq_func.sdc

# Keep the instantiated clock gates, including any that are always enabled
set_dont_touch [get_cells -hierarchical *u_icg]

# Build the netlist and the stages for the equivalence check
file delete -force $output_dir/stages
synthesize -stages $output_dir/stages

# Write the netlist and reports
write_netlist $output_dir/fulton_eq.v
report_results > $output_dir/results.txt
report_cell_usage -flat > $output_dir/cells.txt
report_design_area > $output_dir/design_area.txt
report_checks -path_count 30 > $output_dir/paths.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
write_register_record $output_dir/registers.tsv

# Write the cell and macro areas for the floorplan
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
set area_file [open $output_dir/area.txt w]
puts $area_file [format "cell_area_um2 %.1f" $cell_area]
puts $area_file [format "macro_area_um2 %.1f" $macro_area]
close $area_file
