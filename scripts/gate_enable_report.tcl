# Clock-gate enable timing

foreach name {GATE_DEF GATE_LEFS GATE_LIBS GATE_SDC GATE_SPEF GATE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "gate enables: $name is not set"
    exit 1
  }
}

# Load the routed design at the slow corner
foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_def $::env(GATE_DEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(GATE_SDC)
read_spef $::env(GATE_SPEF)
puts "gate enables: loaded $::env(GATE_DEF) with its extraction"

# Collect the enable pins of every clock gate
set enables {}
foreach inst [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend enables [get_pins -of_objects $inst -filter "name == ENA"]
  }
}
if {[llength $enables] == 0} {
  puts "gate enables: no clock gate found"
  exit 1
}
puts "gate enables: [llength $enables] clock-gate enable pins"

# Report the setup and hold slack at each enable
set report [open $::env(GATE_REPORT) w]
puts $report "# written by scripts/gate_enable_report.tcl from $::env(GATE_DEF)"
puts $report "# gate\tsetup_ps\thold_ps"
set worst_setup 1e9
set worst_hold 1e9
set failing 0
foreach pin $enables {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup == "INF" || $hold == "INF" || $setup > 1e20 || $hold > 1e20} {
    puts "gate enables: [get_full_name $pin] is not timed"
    close $report
    exit 1
  }
  puts $report [format "%s\t%.1f\t%.1f" [get_full_name $pin] $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  if {$setup < 0 || $hold < 0} {
    incr failing
  }
}
close $report
report_checks -path_delay max -to $enables -format full_clock_expanded -digits 1
puts [format "gate enables: worst setup %.1f ps, worst hold %.1f ps, %d of %d failing" \
  $worst_setup $worst_hold $failing [llength $enables]]
if {$failing > 0} {
  puts "gate enables: FAIL"
  exit 1
}
puts "gate enables: PASS"
