# Register fanout check

set limit 24

proc fail {message} {
  puts "check fanout       FAIL  $message"
  puts "0 passed, 1 failed"
  exit 1
}
foreach name {CHECK_DEF CHECK_LEFS CHECK_NETLIST CHECK_TIMING CHECK_COPIES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
proc read_text {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Read the design
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  fail $message
}
set block [ord::get_db_block]

# Name the synthesized registers
set synthesized [dict create]
foreach {-> cell name} [regexp -all -inline -line {^\s*((?:DFF|SDF)\w+)\s+(\S+)\s*\(} \
    [read_text $::env(CHECK_NETLIST)]] {
  dict set synthesized [plain $name] 1
}
if {[dict size $synthesized] == 0} {
  fail "no registers found in $::env(CHECK_NETLIST)"
}
set timing_text {}
foreach report $::env(CHECK_TIMING) {
  append timing_text [plain [read_text $report]] "\n"
}

# Read the register copies of the RTL
# A copy is traced when a placed-timing report gives a slack through its output.
set copies [dict create]
foreach line [split [read_text $::env(CHECK_COPIES)] "\n"] {
  if {$line == {} || [string index $line 0] == "#"} {
    continue
  }
  lassign [split $line "\t"] group register instance
  if {$instance == {}} {
    fail "unparsed line in $::env(CHECK_COPIES): $line"
  }
  dict set copies $instance $group
}
if {[dict size $copies] == 0} {
  fail "no register copies in $::env(CHECK_COPIES)"
}
set slack_lines [dict create]
foreach {-> slack name} [regexp -all -inline -line {^\s*(-?\d+\.\d+)\s+(\S+)\s*$} $timing_text] {
  dict set slack_lines $name $slack
}

# Count the sinks behind a net
# Buffers and inverters, including hold buffers, are looked through.
proc sinks {net depth} {
  if {$depth > 64} {
    fail "buffer chain deeper than 64 at [$net getName]"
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

# Check every datapath register
# Datapath registers have no reset. Control registers reset synchronously, and synthesis marks
# their names with $_SDFF; they are counted but not held to the limit. Flops with an asynchronous
# reset are the reset synchronizers, whose output is the reset tree.
set registers 0
set control_over 0
set worst 0
set worst_name {}
set over {}
set clones {}
set untraced {}
set copies_placed 0
set copies_untimed {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name] || [regexp {^DFFASR} $master_name]} {
    continue
  }
  set name [plain [$inst getName]]
  incr registers
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      incr count [sinks [$iterm getNet] 0]
    }
  }
  if {$count > $worst && ![string match {*$_SDFF*} $name]} {
    set worst $count
    set worst_name $name
  }
  if {$count > $limit} {
    if {[string match {*$_SDFF*} $name]} {
      incr control_over
    } else {
      lappend over "$name ($count)"
    }
  }
  if {[dict exists $copies $name]} {
    incr copies_placed
    if {![dict exists $slack_lines $name]} {
      lappend copies_untimed $name
    }
  }
  if {![dict exists $synthesized $name]} {
    lappend clones $name
    if {[string first $name $timing_text] < 0} {
      lappend untraced $name
    }
  }
}
if {$registers == 0} {
  fail "no registers in $::env(CHECK_DEF)"
}

# Report
puts "Fanout: $registers registers, the largest datapath register drives $worst sinks ($worst_name)"
puts "Fanout: $control_over control registers drive more than $limit sinks (not limited)"
puts "Fanout: [llength $clones] registers added after synthesis, [llength $untraced] of them missing from the timing report"
puts "Fanout: [dict size $copies] register copies in the RTL, $copies_placed placed, [llength $copies_untimed] of them without a slack in the timing reports"
set buses [dict create]
foreach entry $over {
  regexp {^(.*) \((\d+)\)$} $entry -> name count
  regsub -all {\[\d+\]} $name {[*]} bus
  if {![dict exists $buses $bus]} {
    dict set buses $bus [list 0 0]
  }
  lassign [dict get $buses $bus] bits worst_count
  dict set buses $bus [list [incr bits] [expr {max($worst_count, $count)}]]
}
foreach bus [lsort [dict keys $buses]] {
  lassign [dict get $buses $bus] bits worst_count
  puts [format "Fanout: over %d: %4d bits of %s, up to %d sinks" $limit $bits $bus $worst_count]
}
set faults {}
if {$over != {}} {
  lappend faults "[llength $over] datapath registers drive more than $limit sinks"
}
if {$untraced != {}} {
  lappend faults "clones not in the timing report: [join [lrange $untraced 0 4] {, }]"
}
if {$copies_placed != [dict size $copies]} {
  lappend faults "[expr {[dict size $copies] - $copies_placed}] register copies of the RTL are not in the placed design"
}
if {$copies_untimed != {}} {
  lappend faults "copies with no slack in the timing reports: [join [lrange $copies_untimed 0 4] {, }]"
}
if {$faults != {}} {
  puts "check fanout       FAIL  [join $faults {; }]"
  puts "0 passed, 1 failed"
  exit 1
}
puts "check fanout       PASS  largest $worst sinks, limit $limit, [llength $clones] flow clones and $copies_placed RTL copies traced"
puts "1 passed, 0 failed"
