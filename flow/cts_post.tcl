# SRAM clocks and timing repair after the tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# List the nets that drive register clock pins in a clock net's fanout, short of clock gates
proc clock_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM clock pin a leaf buffer of its own beside the nearest leaf buffer of its clock
# The copy hangs on the same branch, so the macro is clocked with the registers around it. The macros
# run on the free-running clock, so leaves behind clock gates are passed over.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    utl::error FLW 53 "clock net $net_name of $inst_name is gone after the tree"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [clock_leaf_nets $net] {
    foreach candidate [$leaf getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set driver [$candidate getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest == "" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
    }
  }
  if {$nearest == ""} {
    utl::error FLW 54 "no leaf buffer of $net_name is found for $inst_name"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clock_sram_buffer$index"]
  set sram_net [odb::dbNet_create $block "clock_sram$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s clk from %s beside %s, %.1f um away" $inst_name [$buffer getName] \
    [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}

# Legalize the new buffers
detailed_placement

# Time against the built tree
# The port budgets count from the mean clock arrival, which the constraints read from the tree.
set ::clock_tree_built 1
source $::env(FULTON_SDC)
estimate_parasitics -placement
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
