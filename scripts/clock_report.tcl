# Clock tree report

set insertion_target 300.0
set skew_target 40.0

# Judge the targets that CLOCK_TARGETS names, both by default
set targets {insertion skew}
if {[info exists ::env(CLOCK_TARGETS)]} {
  set targets $::env(CLOCK_TARGETS)
}
foreach target $targets {
  if {$target ni {insertion skew}} {
    puts "clock report: unknown target $target"
    exit 1
  }
}

foreach name {CLOCK_DEF CLOCK_LEFS CLOCK_SLOW_LIBS CLOCK_FAST_LIBS CLOCK_SDC} {
  if {![info exists ::env($name)]} {
    puts "clock report: $name is not set"
    exit 1
  }
}

# Measure one corner in a session of its own
# Derates are taken off, so the figures are the tree's own at that corner.
proc measure_corner {corner} {
  set libs [expr {$corner == "slow" ? $::env(CLOCK_SLOW_LIBS) : $::env(CLOCK_FAST_LIBS)}]
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
  set ::clock_tree_built 1
  source $::env(CLOCK_SDC)
  unset_timing_derate
  set spef_name CLOCK_SPEF_[string toupper $corner]
  if {[info exists ::env($spef_name)]} {
    read_spef $::env($spef_name)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # Sort the clock pins into registers and SRAMs
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set group sram
      set pin_name clk
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      set group registers
      set pin_name CLK
    } else {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin == ""} {
      puts "clock report: no pin $pin_name on [$inst getName]"
      exit 1
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      puts "clock report: [get_full_name $pin] is reached by [llength $clocks] clocks"
      exit 1
    }
    set clock [get_name [lindex $clocks 0]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path == "NULL" || $path == ""} {
      puts "clock report: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    dict lappend groups "$group $clock" [list $arrival [get_full_name $pin]]
  }

  # Print the spread of each group
  foreach key [lsort [dict keys $groups]] {
    set arrivals [lsort -real -index 0 [dict get $groups $key]]
    set sum 0.0
    foreach item $arrivals {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    lassign $key group clock
    puts [format "clock figure %s %s %s %d %.1f %.1f %.1f %s %s" $corner $group $clock [llength $arrivals] \
      [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {$sum / [llength $arrivals]}] \
      [lindex $arrivals 0 1] [lindex $arrivals end 1]]
  }
}

if {[info exists ::env(CLOCK_CORNER)]} {
  measure_corner $::env(CLOCK_CORNER)
  exit 0
}

# Run both corners
set figures {}
foreach corner {slow fast} {
  puts "clock report: measuring $corner corner of $::env(CLOCK_DEF)"
  set ::env(CLOCK_CORNER) $corner
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]} {
    puts $output
    puts "clock report: FAIL, the $corner corner could not be measured"
    exit 1
  }
  foreach line [split $output \n] {
    if {[string match "clock figure *" $line]} {
      lappend figures [lrange $line 2 end]
    }
  }
}
unset ::env(CLOCK_CORNER)

# Judge against the targets
# Insertion and skew are held at the slow corner on clk, for registers and SRAMs each.
set failed 0
puts [format "%-5s %-9s %-8s %6s %9s %9s %9s %7s  %s" corner group clock pins "min ps" "max ps" "mean ps" "skew" verdict]
foreach corner {slow fast} {
  foreach group {registers sram} {
    foreach clock {clk apb_clk} {
      set found {}
      foreach figure $figures {
        if {[lrange $figure 0 2] == [list $corner $group $clock]} {
          set found $figure
        }
      }
      if {$found == {}} {
        if {$group == "registers" || $clock == "clk"} {
          puts [format "%-5s %-9s %-8s  no pins found  FAIL" $corner $group $clock]
          incr failed
        }
        continue
      }
      lassign $found - - - count minimum maximum mean first last
      set skew [expr {$maximum - $minimum}]
      set verdict "-"
      if {$corner == "slow" && $clock == "clk"} {
        set misses {}
        if {"insertion" in $targets && $maximum > $insertion_target} {
          lappend misses insertion
        }
        if {"skew" in $targets && $skew > $skew_target} {
          lappend misses skew
        }
        set verdict PASS
        if {[llength $misses] > 0} {
          set verdict "FAIL [join $misses ", "]"
          incr failed
        }
      }
      puts [format "%-5s %-9s %-8s %6d %9.1f %9.1f %9.1f %7.1f  %s" $corner $group $clock $count \
        $minimum $maximum $mean $skew $verdict]
      if {[string match "FAIL*" $verdict]} {
        puts "      earliest $first, latest $last"
      }
    }
  }
}
puts [format "clock report: targets at the slow corner on clk: insertion %.0f ps, skew %.0f ps; judged: %s" \
  $insertion_target $skew_target [join $targets ", "]]
if {$failed > 0} {
  puts "clock report: FAIL, $failed figures miss their target or could not be made"
  exit 1
}
puts "clock report: PASS"
