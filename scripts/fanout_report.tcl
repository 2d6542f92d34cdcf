# Register fanout and copy report

set limit 24

foreach name {REPORT_DEF REPORT_LEFS REPORT_LIBS REPORT_SDC REPORT_NETLIST REPORT_COPIES REPORT_CLONE_TIMING REPORT_DIR} {
  if {![info exists ::env($name)]} {
    puts "fanout report: $name is not set"
    exit 1
  }
}
file mkdir $::env(REPORT_DIR)
proc read_text {path} {
  if {[catch {open $path} channel]} {
    puts "fanout report: cannot read $path"
    exit 1
  }
  set text [read $channel]
  close $channel
  return $text
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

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
set block [ord::get_db_block]
puts "fanout report: read $::env(REPORT_DEF)"

# Name the synthesized registers and the RTL copies
set synthesized [dict create]
foreach {-> cell name} [regexp -all -inline -line {^\s*((?:DFF|SDF)\w+)\s+(\S+)\s*\(} \
    [read_text $::env(REPORT_NETLIST)]] {
  dict set synthesized [plain $name] 1
}
set copy_group [dict create]
set group_members [dict create]
foreach line [split [read_text $::env(REPORT_COPIES)] "\n"] {
  if {$line == {} || [string index $line 0] == "#"} {
    continue
  }
  lassign [split $line "\t"] group register instance
  dict set copy_group $instance $group
  dict lappend group_members $group $instance
}
puts "fanout report: [dict size $copy_group] RTL copies in [dict size $group_members] groups"

# Count the sinks behind a net, looking through buffers and inverters
proc sinks {net depth} {
  if {$depth > 64} {
    return -1000000
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          incr count [sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

# Measure every register
set buses [dict create]
set copies {}
set clones {}
set sink_count [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name] || [regexp {^DFFASR} $master_name]} {
    continue
  }
  set name [plain [$inst getName]]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      incr count [sinks [$iterm getNet] 0]
    }
  }
  dict set sink_count $name $count
  regsub {\$_\w+$} $name {} register
  regsub -all {\[\d+\]} $register {[*]} bus
  set kind [expr {[string match {*$_SDFF*} $name] ? "control" : "datapath"}]
  if {![dict exists $buses $bus]} {
    dict set buses $bus [list $kind 0 0 0 {}]
  }
  lassign [dict get $buses $bus] -> bits over worst worst_name
  incr bits
  if {$count > $limit} {
    incr over
  }
  if {$count > $worst} {
    set worst $count
    set worst_name $register
  }
  dict set buses $bus [list $kind $bits $over $worst $worst_name]
  if {[dict exists $copy_group $name]} {
    lappend copies $name
  }
  if {![dict exists $synthesized $name]} {
    lappend clones $name
  }
}
puts "fanout report: [dict size $sink_count] registers, [llength $copies] RTL copies placed, [llength $clones] added after synthesis"

# Time the output of every copy
proc output_slack {name} {
  set inst [get_cells -quiet $name]
  if {$inst == {}} {
    return "missing"
  }
  set worst {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$worst == {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == {} || $worst > 1e20} {
    return "unconstrained"
  }
  return [format "%.1f" $worst]
}
set timing_path $::env(REPORT_DIR)/copy_timing.rpt
set timing [open $timing_path w]
puts $timing "Setup slack (ps) through the output of every RTL copy, placed design at SS with placement parasitics"
puts $timing "Written by scripts/fanout_report.tcl from $::env(REPORT_DEF)\n"
set slack_of [dict create]
foreach name $copies {
  set slack [output_slack $name]
  dict set slack_of $name $slack
  puts $timing [format "%10s  %s" $slack $name]
}

# Report the worst path of each copied register group in full
puts $timing "\nWorst path through each copied register group"
close $timing
set reported [dict create]
foreach name $copies {
  regsub {\$_\w+$} $name {} register
  regsub -all {\[\d+\]} $register {[*]} bus
  dict lappend reported $bus {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
foreach bus [dict keys $reported] {
  set timing [open $timing_path a]
  puts $timing "\nCopies of $bus"
  close $timing
  report_checks -path_delay max -through [dict get $reported $bus] -digits 1 -fields {fanout} >> $timing_path
}
puts "fanout report: copy timing written to $timing_path"

# Find each clone in the placed-timing report
set clone_text [plain [read_text $::env(REPORT_CLONE_TIMING)]]

# Write the report
set report_path $::env(REPORT_DIR)/fanout.rst
set report [open $report_path w]
puts $report ".. Written by scripts/fanout_report.tcl (make reports). Do not edit.\n"
puts $report "Register fanout after placement\n===============================\n"
puts $report "Placed design: ``$::env(REPORT_DEF)``. Sinks are counted through buffers,"
puts $report "inverters and hold buffers. The limit of $limit sinks applies to datapath"
puts $report "registers. Control registers (synthesis marks them with a synchronous reset)"
puts $report "are listed but not held to it.\n"
set datapath_worst 0
set datapath_over 0
foreach bus [dict keys $buses] {
  lassign [dict get $buses $bus] kind bits over worst
  if {$kind == "datapath"} {
    set datapath_worst [expr {max($datapath_worst, $worst)}]
    incr datapath_over $over
  }
}
puts $report "Largest datapath sink count: $datapath_worst. Datapath register bits over $limit: $datapath_over.\n"
puts $report "Register groups\n---------------\n"
puts $report ".. list-table::\n   :header-rows: 1\n"
puts $report "   * - Register group\n     - Kind\n     - Bits\n     - Largest sink count\n     - Bits over $limit\n     - Verdict"
foreach bus [lsort [dict keys $buses]] {
  lassign [dict get $buses $bus] kind bits over worst
  set verdict [expr {$kind == "control" ? "not limited" : ($over > 0 ? "FAIL" : "pass")}]
  puts $report "   * - ``$bus``\n     - $kind\n     - $bits\n     - $worst\n     - $over\n     - $verdict"
}

puts $report "\nRegister copies written in the RTL\n----------------------------------\n"
puts $report "A copy is a register that loads the same value as another under the same"
puts $report "clock, enable and reset (``scripts/find_copies.py``). The RTL holds [dict size $copy_group] copies"
puts $report "in [dict size $group_members] groups of equal registers, listed here by register name. The slack is the setup"
puts $report "slack at SS through the copy's output, from the placed-timing report"
puts $report "``$timing_path``, which also holds the worst path of each group in full.\n"
puts $report ".. list-table::\n   :header-rows: 1\n"
puts $report "   * - Copied registers\n     - Copies placed\n     - Sink counts\n     - Worst slack (ps)\n     - Placed-timing report"
foreach bus [lsort [dict keys $reported]] {
  set members {}
  set counts {}
  set worst {}
  foreach name $copies {
    regsub {\$_\w+$} $name {} register
    regsub -all {\[\d+\]} $register {[*]} member_bus
    if {$member_bus != $bus} {
      continue
    }
    lappend members $name
    lappend counts [dict get $sink_count $name]
    set slack [dict get $slack_of $name]
    if {[string is double -strict $slack] && ($worst == {} || $slack < $worst)} {
      set worst $slack
    }
  }
  set counts [lsort -integer $counts]
  set range "[lindex $counts 0] to [lindex $counts end]"
  puts $report "   * - ``$bus``\n     - [llength $members]\n     - $range\n     - $worst\n     - ``$timing_path``"
}

puts $report "\nRegisters added by the flow\n---------------------------\n"
if {$clones == {}} {
  puts $report "The placed design holds no register that the synthesized netlist lacks, so"
  puts $report "the flow made no copy and none needs tracing in"
  puts $report "``$::env(REPORT_CLONE_TIMING)``.\n"
} else {
  puts $report ".. list-table::\n   :header-rows: 1\n"
  puts $report "   * - Register\n     - Sinks\n     - Placed-timing report"
  foreach name $clones {
    set where [expr {[string first $name $clone_text] >= 0 ? "``$::env(REPORT_CLONE_TIMING)``" : "not found"}]
    puts $report "   * - ``$name``\n     - [dict get $sink_count $name]\n     - $where"
  }
}
set missing [llength [lsearch -all -exact [dict values $slack_of] missing]]
set unconstrained [llength [lsearch -all -exact [dict values $slack_of] unconstrained]]
puts $report "Copies listed in the RTL but absent from the placed design: [expr {[dict size $copy_group] - [llength $copies]}]."
puts $report "Copies with no timed path through their output: $unconstrained."
close $report
puts "fanout report: written to $report_path"
