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

# Clock the SRAMs from a branch of their own at the root
# The fakeram needs 50 ps of hold on every input at every corner, and its write data comes from
# registers next to it. Its clock pins therefore arrive about sram_lead before the clock of those
# registers at the slow corner (about half that at the fast corner). That covers the hold need
# without delay cells, and costs only write setup, which has most of the cycle to spare. Read paths
# gain the lead. All macros aim at one arrival, the mean of their registers' less the lead, so that
# the SRAM clock pins stay within the skew target of each other.
# Taking each pin from a mid-level buffer of the register tree slowed the registers under that
# buffer (register skew 49.6 ps on the layout of commit 121fb84). The branch here leaves the tree at
# its root, where its load delays every register alike: a buffer beside the root drives one chain of
# buffers to each pin, and each chain gets as many stages as bring its pin nearest the target.
set sram_lead 100.0
set ::sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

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

# Find the tree's root and the macro outlines that a chain must step round
set root [$block findInst clock_tree_root]
if {$root == "NULL"} {
  utl::error FLW 57 "the tree has no clock_tree_root"
}
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] ::root_x ::root_y
set keep_out [expr {round(3.0 * $dbu)}]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}

# Move a point that falls on a macro to the nearest side of its outline
proc off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $sides] 0] -> x y
    }
  }
  return [list $x $y]
}

# The buffer beside the root that starts every chain
# Buffers and nets take different names: a parasitics file writes a net's inner nodes as NET:N, which
# a reader takes for a pin of an instance that has the net's name.
set branch_root [odb::dbInst_create $block $::sram_buffer_master clock_sram_root_buffer]
set branch_net [odb::dbNet_create $block clock_sram_root]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $root_net
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation $::root_x $::root_y
$branch_root setPlacementStatus PLACED

# Build the chain of one pin with a number of stages, evenly spaced from the root to the pin
proc build_chain {index stages} {
  set block [ord::get_db_block]
  lassign [lindex $::sram_clock_pins $index] inst_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set net [$block findNet clock_sram_root]
  set cells {}
  set nets {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    lassign [off_macros [expr {round($::root_x + $share * ($pin_x - $::root_x))}] \
      [expr {round($::root_y + $share * ($pin_y - $::root_y))}]] x y
    set buffer [odb::dbInst_create $block $::sram_buffer_master "clock_sram_buffer${index}_$stage"]
    set out [odb::dbNet_create $block "clock_sram${index}_$stage"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    lappend nets $out
    set net $out
  }
  $iterm connect $net
  return [list $cells $nets]
}

proc remove_chain {chain} {
  lassign $chain cells nets
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Give each chain the number of stages that brings its pin nearest the target
# A stage takes roughly 12 to 20 ps at the slow corner. Chains start at three stages, which keeps each
# wire under about 80 um, and grow or shrink one stage a round while their pin misses the target.
set count [llength $::sram_clock_pins]
set stages {}
set chains {}
for {set index 0} {$index < $count} {incr index} {
  lappend stages 3
  lappend chains [build_chain $index 3]
}
for {set round 1} {$round <= 8} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set changed 0
  set report {}
  for {set index 0} {$index < $count} {incr index} {
    set pin "[lindex $::sram_clock_pins $index 0]/clk"
    set arrival [clock_arrival $pin]
    lappend report [format "%d:%d:%.1f" $index [lindex $stages $index] $arrival]
    set change 0
    if {$arrival < $target - 8.0} {
      set change 1
    } elseif {$arrival > $target + 12.0 && [lindex $stages $index] > 1} {
      set change -1
    }
    if {$change != 0} {
      lset stages $index [expr {[lindex $stages $index] + $change}]
      remove_chain [lindex $chains $index]
      lset chains $index [build_chain $index [lindex $stages $index]]
      set changed 1
    }
  }
  puts [format "Clock tree: SRAM branch round %d, target %.1f ps, index:stages:arrival %s" \
    $round $target [join $report " "]]
  if {!$changed} {
    break
  }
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

# Order each scan chain by clock branch
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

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
