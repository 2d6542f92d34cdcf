# SRAM clocks and timing repair after the tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take out the tree's buffer at the clock pin
# The tree builder roots the clock at the pin with a buffer of its own, which only drives the
# trunk's entry buffer beside it, and adds 22 ps to every branch. remove_buffers keeps it as a
# port buffer, so it is taken out here.
set pin_buffer [$block findInst clkbuf_0_clk]
if {$pin_buffer != "NULL"} {
  set pin_net [[$pin_buffer findITerm A] getNet]
  set buffered_net [[$pin_buffer findITerm Y] getNet]
  foreach iterm [$buffered_net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $pin_net
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $pin_buffer
  odb::dbNet_destroy $buffered_net
  puts "Clock tree: removed clkbuf_0_clk at the clock pin"
}

# Time the built tree
# The port budgets count from the mean clock arrival, which the constraints read from the tree.
set ::clock_tree_built 1
source $::env(FULTON_SDC)
estimate_parasitics -placement

proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path == "NULL" || $path == ""} {
    utl::error FLW 55 "no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# List the buffers of a clock tree, short of clock gates
proc clock_tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $buffers
}

# Find the register behind a net, through buffers and inverters
# The flops have only QN, so most SRAM inputs are driven through an inverter.
proc driving_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

# Hang each SRAM clock pin on the tree ahead of its registers
# The fakeram needs 50 ps of hold on every input at every corner, and its write data comes from
# registers next to it. Its clock is taken from the tree buffer whose output arrives about
# sram_lead before those registers' clock at the slow corner (about half that at the fast corner),
# through a buffer of its own at the pin. That covers the hold need without delay cells, and costs
# only write setup, which has most of the cycle to spare. Read paths gain the lead.
# All macros aim at one arrival, the mean of their registers' less the lead, so that the SRAM clock
# pins stay within the skew target of each other. Aiming each macro at its own registers spread them
# over 132 ps on a tree whose taps near the banks lie about 35 ps apart.
set sram_lead 100.0
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

# Find the mean clock arrival of the registers that drive the macros
set sum 0.0
set registers 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm clk]
  set macro_registers 0
  foreach input [$macro getITerms] {
    set input_net [$input getNet]
    if {![$input isInputSignal] || $input_net == "NULL" || $input == $iterm} {
      continue
    }
    set register [driving_register $input_net]
    if {$register != ""} {
      set sum [expr {$sum + [clock_arrival "[$register getName]/CLK"]}]
      incr registers
      incr macro_registers
    }
  }
  if {$macro_registers == 0} {
    utl::error FLW 56 "no register drives $inst_name"
  }
}
set target [expr {$sum / $registers - $sram_lead}]

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm clk]
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    utl::error FLW 53 "clock net $net_name of $inst_name is gone after the tree"
  }

  # Pick the tree buffer nearest that arrival within reach of the pin
  # The buffers added here for other macros are not taps, since each drives one pin.
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 0
  foreach buffer [clock_tree_buffers $net] {
    if {[string match clock_sram_buffer* [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > 120.0} {
      continue
    }
    set arrival [clock_arrival "[$buffer getName]/Y"]
    set cost [expr {abs($arrival + 30.0 - $target) + 0.2 * $distance}]
    if {$best == "" || $cost < $best_cost} {
      set best $buffer
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 54 "no buffer of $net_name lies within 120 um of $inst_name"
  }

  # Drive the pin from a buffer beside it
  set buffer [odb::dbInst_create $block $sram_buffer_master "clock_sram_buffer$index"]
  set sram_net [odb::dbNet_create $block "clock_sram$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s clk from %s on %s (%.1f ps, %.1f um), registers at %.1f ps" \
    $inst_name [$buffer getName] [$best getName] $best_arrival $best_distance [expr {$target + $sram_lead}]]
  incr index
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  set pin "[lindex $entry 0]/clk"
  puts [format "Clock tree: %s at %.1f ps" $pin [clock_arrival $pin]]
}

# Report the tree
report_clock_latency
report_clock_skew

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
