# Placed timing and congestion report

foreach name {REPORT_DEF REPORT_LEFS REPORT_LIBS REPORT_SDC REPORT_NETLIST REPORT_DIR} {
  if {![info exists ::env($name)]} {
    puts "report: $name is not set"
    exit 1
  }
}
file mkdir $::env(REPORT_DIR)

# Read the placed design at the slow corner
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
puts "report: read $::env(REPORT_DEF)"

# Report slack by clock
set timing [open $::env(REPORT_DIR)/timing.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $timing "clock $name worst slack $slack"
  puts "report: clock $name worst slack $slack"
}
set wns [sta::format_time [sta::worst_slack_cmd max] 2]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 2]
puts $timing "wns $wns"
puts $timing "tns $tns"
puts "report: wns $wns tns $tns"
close $timing

# List the failing endpoints
# Each line gives the slack, the startpoint and the endpoint, so that paths can be sorted by module.
set endpoints [open $::env(REPORT_DIR)/endpoints.rpt w]
set failing 0
set by_module [dict create]
foreach path [find_timing_paths -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $endpoints [format "%9.2f  %s  ->  %s" $slack $start $end]
  incr failing
  set key "[join [lrange [split $start .] 0 end-1] .] -> [join [lrange [split $end .] 0 end-1] .]"
  if {![dict exists $by_module $key]} {
    dict set by_module $key [list 0 $slack]
  }
  lassign [dict get $by_module $key] count worst
  dict set by_module $key [list [incr count] [expr {min($worst, $slack)}]]
}

# Sum up the failing endpoints by the modules at their ends
puts $endpoints "\nBy module (endpoints, worst slack):"
foreach key [lsort [dict keys $by_module]] {
  lassign [dict get $by_module $key] count worst
  puts $endpoints [format "%6d %9.2f  %s" $count $worst $key]
}
close $endpoints
puts "report: $failing failing endpoints listed"

# Report the worst paths in full, and every register added after synthesis
set netlist_file [open $::env(REPORT_NETLIST)]
set synthesized [dict create]
foreach {-> cell name} [regexp -all -inline -line {^\s*((?:DFF|SDF)\w+)\s+(\S+)\s*\(} [read $netlist_file]] {
  dict set synthesized [string map {\\ {}} $name] 1
}
close $netlist_file
set clones {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF)} $cell] && ![dict exists $synthesized [string map {\\ {}} [get_full_name $inst]]]} {
    lappend clones $inst
  }
}
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORT_DIR)/paths.rpt
foreach clone $clones {
  report_checks -path_delay max -through [get_pins -of_objects $clone -filter "direction == output"] \
    -digits 1 >> $::env(REPORT_DIR)/paths.rpt
}
puts "report: [llength $clones] registers added after synthesis reported in paths.rpt"

# Route globally for the congestion
# The clock nets have no tree yet, so each would be routed as one net of thousands of pins. They
# are marked special, which the global router passes by, and the figures leave them out.
if {![info exists ::env(REPORT_ROUTE)] || $::env(REPORT_ROUTE) != 0} {
  set clock_nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [lsearch {CLK GCLK clk} [[$iterm getMTerm] getName]] >= 0 && ![$net isSpecial]} {
        $net setSpecial
        incr clock_nets
      }
    }
  }
  puts "report: $clock_nets clock nets left out of the global route"
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
  puts "report: congestion written to $::env(REPORT_DIR)/congestion.rpt"
}
