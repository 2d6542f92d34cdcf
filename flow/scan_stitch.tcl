# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Follow a clock pin back through gates and buffers to its port
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match HB*BUF* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Order units along a U: up the west half and down the east half
# Each half is a serpentine of bands whose height balances the wire along and across the bands.
proc scan_serpentine {units upward} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set band [expr {max(sqrt(3.0 * $width * $height / [llength $units]), 1.0)}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    if {$upward} {
      set index [expr {int(($y - [lindex $ys 0]) / $band)}]
    } else {
      set index [expr {int(([lindex $ys end] - $y) / $band)}]
    }
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_order {units} {
  set sorted [lsort -real -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [scan_serpentine [lrange $sorted $half end] 0]]
}

# Split units into groups of equal flop count by repeated halving across the longer side
proc scan_weight {units} {
  set weight 0
  foreach unit $units {
    incr weight [llength [lindex $unit 2]]
  }
  return $weight
}

proc scan_split {units count} {
  if {$count == 1} {
    return [list $units]
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $units]
  set left_count [expr {$count / 2}]
  set target [expr {round([scan_weight $units] * double($left_count) / $count)}]
  set weight 0
  set cut 0
  foreach unit $sorted {
    if {$weight >= $target} {
      break
    }
    incr weight [llength [lindex $unit 2]]
    incr cut
  }
  return [concat [scan_split [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
    [scan_split [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# Collect the scan flops by clock domain
# A synchronizer's first stage travels with its second, so that it feeds only that flop in every mode.
set domains [dict create clk {} apb_clk {}]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  incr scan_flops
  set name [$inst getName]
  if {[string match *sync_q2* $name]} {
    set first [$block findInst [string map {sync_q2 sync_q1} $name]]
    if {$first == "NULL" || ![string match SDF* [[$first getMaster] getName]]} {
      utl::error FLW 41 "synchronizer stage $name has no scan first stage"
    }
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 40 "scan flop $name is clocked from '$root', which is neither clk nor apb_clk"
  }
  set members [list $inst]
  if {[string match *sync_q1* $name]} {
    set second [$block findInst [string map {sync_q1 sync_q2} $name]]
    if {$second == "NULL" || [scan_clock_root [$second findITerm CLK]] != $root} {
      utl::error FLW 41 "synchronizer stage $name has no second stage on $root"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
}
puts [format "Scan stitch: %d scan flops, %d units on clk, %d on apb_clk" $scan_flops \
  [llength [dict get $domains clk]] [llength [dict get $domains apb_clk]]]

# Form the chains
# Groups are numbered from west to east, so chain i lies west of chain i+1.
set groups {}
foreach group [scan_split [dict get $domains clk] $core_chains] {
  set sum 0.0
  foreach unit $group {
    set sum [expr {$sum + [lindex $unit 0]}]
  }
  lappend groups [list [expr {$sum / max([llength $group], 1)}] $group]
}
set chains {}
foreach group [lsort -real -index 0 $groups] {
  lappend chains [list clk [scan_order [lindex $group 1]]]
}
lappend chains [list apb_clk [scan_order [dict get $domains apb_clk]]]

# Place a port buffer inside the core next to its pin
proc scan_port_buffer {block master name port_net} {
  set buffer [odb::dbInst_create $block $master $name]
  set bterm [lindex [$port_net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Wire each chain from scan_in through the flops to scan_out
# SDFH flops have only QN, so each stage inverts the shifted bit.
set report {}
set index 0
set total_wire 0.0
foreach chain $chains {
  lassign $chain domain units
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$in_net == "NULL" || $out_net == "NULL"} {
    utl::error FLW 42 "scan_in\[$index\] or scan_out\[$index\] has no net"
  }

  # Buffer scan_in at its pin
  set chain_net [odb::dbNet_create $block "scan_chain${index}_in"]
  set buffer [scan_port_buffer $block $buffer_master "scan_in_buffer$index" $in_net]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $chain_net

  # Chain the flops
  set previous $chain_net
  set length 0
  set wire 0.0
  set last_location {}
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${index}_q$length"]
        $output connect $previous
      }
      lassign [$inst getLocation] x y
      if {$last_location != {}} {
        set wire [expr {$wire + (abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])) / double($dbu)}]
      }
      set last_location [list $x $y]
      incr length
    }
  }
  set first_name [[lindex [lindex [lindex $units 0] 2] 0] getName]
  set last_name [[lindex [lindex [lindex $units end] 2] end] getName]
  if {[string match *sync_q1* $last_name]} {
    utl::error FLW 43 "chain $index ends on synchronizer stage $last_name"
  }

  # Replace the tie on scan_out by a buffer from the last flop
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [scan_port_buffer $block $buffer_master "scan_out_buffer$index" $out_net]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts [format "Scan stitch: chain %2d  %-7s %5d flops  %8.0f um between flops  first %s  last %s" \
    $index $domain $length $wire $first_name $last_name]
  lappend report [list $index $domain $length [format %.0f $wire] $first_name $last_name]
  set total_wire [expr {$total_wire + $wire}]
  incr index
}

# Check the balance and that every scan flop is on a chain
set core_lengths {}
set stitched 0
foreach line $report {
  incr stitched [lindex $line 2]
  if {[lindex $line 1] == "clk"} {
    lappend core_lengths [lindex $line 2]
  }
}
set core_lengths [lsort -integer $core_lengths]
puts [format "Scan stitch: %d flops on %d chains, clk chains %d to %d flops, %.0f um between flops" \
  $stitched [llength $report] [lindex $core_lengths 0] [lindex $core_lengths end] $total_wire]
if {$stitched != $scan_flops} {
  utl::error FLW 44 "$stitched of $scan_flops scan flops are on chains"
}
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 2} {
  utl::error FLW 45 "clk chains are unbalanced: [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}

# Leave the scan_en tree plain signal nets, so that repair may buffer it
# Walk the tree through buffers and inverters, and count the enable pins that it reaches in each polarity.
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
set enable_nets 0
set enable_pins [dict create 0 0 1 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net inverted
  $net setSigType SIGNAL
  $net setDoNotTouch 0
  incr enable_nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB*BUF* $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[[$iterm getMTerm] getName] == "SE"} {
      dict incr enable_pins $inverted
    }
  }
}
puts [format "Scan stitch: scan_en reaches %d enable pins through %d nets, %d of them inverted" \
  [dict get $enable_pins 0] $enable_nets [dict get $enable_pins 1]]
if {[dict get $enable_pins 1] > 0 || [dict get $enable_pins 0] < $scan_flops} {
  utl::error FLW 46 "scan_en does not reach every scan flop in true polarity"
}

# Connect the supplies of the port buffers added above
global_connect

# Write the chain list for the shift test
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file "# chain domain length wire_um first last"
  foreach line $report {
    puts $file [join $line " "]
  }
  close $file
}
