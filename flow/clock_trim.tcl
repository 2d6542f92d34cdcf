# Register clock skew trim on the routed layout
#
# Sourced after detailed routing, ahead of the routed-timing repair. The tree builder balances its
# own estimate of the wires, and routing then spreads the register clock arrivals at SS by about
# 24 ps more; the earliest leaf nets are the ones that lose most against the latest. This step
# reads the routed wires, finds each leaf clock net whose registers arrive more than
# clock_trim_aim ps before the latest register (at the slow corner, with the derates taken out,
# as the clock report measures), and puts one buffer of the leaf driver's size between that net's
# driver and all of its registers. The new buffer stands at the middle of its registers; only the
# new buffers are legalized, the old net's wires are taken up, and the router routes the touched
# nets again. A net whose latest register would come within clock_trim_guard ps of the latest
# register of the block is left alone. The round is repeated until no net is early or the rounds
# run out. The routed-timing repair that follows mends the setup and hold that the moved clocks
# change. The measure that judges the plan's skew target stays scripts/clock_report.tcl.

# The flow sources its hooks inside a procedure, so the settings are global.
set ::clock_trim_aim 36.0
set ::clock_trim_guard 4.0
set ::clock_trim_rounds 2
set ::clock_trim_late_derate 1.05
# What one inserted buffer adds at SS, for the guard; the first trial added 7 to 14 ps.
set ::clock_trim_buffer_delay 12.0

# Read the routed wires into the timer
proc clock_trim_extract {} {
  set spef $::env(RESULTS_DIR)/clock_trim.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Clock arrival at each register clock pin of clk, in ps without derates, grouped by leaf net
proc clock_trim_leaves {} {
  set leaves [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin == ""} {
      error "clock trim: no clock pin on [$inst getName]"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "clk"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path == "NULL" || $path == ""} {
      error "clock trim: no clock arrival at [$inst getName]/CLK"
    }
    set arrival [expr {[sta::time_sta_ui [$path arrival]] / $::clock_trim_late_derate}]
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] [list $arrival $inst]
  }
  return $leaves
}

proc clock_trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set clock_trim_count 0
for {set round 1} {$round <= $::clock_trim_rounds} {incr round} {
  clock_trim_extract
  set leaves [clock_trim_leaves]
  set latest 0.0
  set earliest 1e9
  dict for {name sinks} $leaves {
    foreach sink $sinks {
      set latest [expr {max($latest, [lindex $sink 0])}]
      set earliest [expr {min($earliest, [lindex $sink 0])}]
    }
  }
  set floor [expr {$latest - $::clock_trim_aim}]
  puts [format "clock trim: round %d: %d leaf nets, registers at %.1f to %.1f ps, skew %.1f ps, floor %.1f ps" \
    $round [dict size $leaves] $earliest $latest [expr {$latest - $earliest}] $floor]

  # Pick the early nets
  set block [ord::get_db_block]
  set picks {}
  dict for {name sinks} $leaves {
    set low 1e9
    set high 0.0
    foreach sink $sinks {
      set low [expr {min($low, [lindex $sink 0])}]
      set high [expr {max($high, [lindex $sink 0])}]
    }
    if {$low >= $floor} {
      continue
    }
    if {$high > $latest - $::clock_trim_guard - $::clock_trim_buffer_delay} {
      puts [format "clock trim: %s left alone: %.1f to %.1f ps" $name $low $high]
      continue
    }
    lappend picks [list $name $low $high]
  }
  if {[llength $picks] == 0} {
    puts "clock trim: round $round: no early leaf net"
    break
  }

  # Keep every placed cell where it stands, so that only the new buffers move
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status == "PLACED"} {
      dict set statuses [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  set new_buffers {}
  foreach pick $picks {
    lassign $pick name low high
    set net [$block findNet $name]
    set driver [clock_trim_driver $net]
    set driver_master [[$driver getInst] getMaster]
    set cell [$driver_master getName]
    if {![string match BUF* $cell]} {
      set cell BUFx8_ASAP7_75t_SL
    }
    # Put the buffer at the middle of the registers
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {$sum_x / [llength $loads] / $units}]
    set y [expr {$sum_y / [llength $loads] / $units}]
    incr clock_trim_count
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name clock_trim_buffer -net_name clock_trim_net]
    lappend new_buffers $buffer
    puts [format "clock trim: %s (%d registers, %.1f to %.1f ps): %s %s at (%.2f, %.2f)" \
      $name [llength $loads] $low $high $cell [get_full_name $buffer] $x $y]
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  global_route -end_incremental
  # The router runs with the route step's own options
  set route_args {-verbose 1}
  if {[info exists ::additional_args]} {
    set route_args $::additional_args
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$route_args
  foreach buffer $new_buffers {
    set_dont_touch $buffer
  }
  puts "clock trim: round $round: [llength $picks] buffers inserted"
}
puts "clock trim: $clock_trim_count buffers in all"

# Report the spread that the trim leaves
clock_trim_extract
set leaves [clock_trim_leaves]
set latest 0.0
set earliest 1e9
dict for {name sinks} $leaves {
  foreach sink $sinks {
    set latest [expr {max($latest, [lindex $sink 0])}]
    set earliest [expr {min($earliest, [lindex $sink 0])}]
  }
}
puts [format "clock trim: after the trim: registers at %.1f to %.1f ps, skew %.1f ps" \
  $earliest $latest [expr {$latest - $earliest}]]
