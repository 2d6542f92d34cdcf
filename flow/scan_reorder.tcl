# Scan chains ordered by clock branch, once the tree is built
# Sourced by cts_post.tcl after the SRAM branch and before the repairs.
#
# The chains are stitched by location after the first global placement, before the tree exists, so
# neighbouring flops on different clock branches (a gated and a free branch, or two leaves of one gate)
# follow each other. In shift every gate is open, and a link into a flop whose clock comes later than
# its predecessor's needs hold buffers. Here each chain keeps its flops and its two ends, and only the
# order in between changes, window by window of the stitched order: within a window the flops that
# share a leaf clock net follow each other, going to the nearest one next. A synchronizer's two stages
# stay together, in the group of the first. The old links' buffers that drive nothing afterwards are
# removed; the chain report is written anew with the new ends.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Buffers and inverters that the repairs put on a link; inverters come in pairs there
proc scan_reorder_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}

proc scan_reorder_inverts {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The SI pins that a net reaches through buffers and inverters, and the cells on the way
# An SI pin reached through an odd number of inverters means the chain is not what the stitch made.
proc scan_reorder_loads {net} {
  set pins {}
  set buffers {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        if {$inverted} {
          utl::error FLW 78 "[$inst getName]/SI is reached through an odd number of inverters"
        }
        lappend pins $iterm
      } elseif {[scan_reorder_is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL"} {
          lappend buffers $inst
          lappend pending [list $out [expr {$inverted ^ [scan_reorder_inverts $inst]}]]
        }
      }
    }
  }
  return [list $pins $buffers]
}

# Units of the stitched order that one window reorders
# A window of the whole chain halves the leaf clock changes again but lengthens the scan wire by half
# and moves nearly every link, which slowed the functional paths that share the flops' outputs; a window
# of 32 keeps each link local (runs/speed_grade.rst).
set ::scan_reorder_window 32

# Leaf clock changes along a flop list, and its longest link in um
proc scan_reorder_links {flops} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set crossings 0
  set longest 0.0
  set last ""
  foreach flop $flops {
    if {$last != ""} {
      if {[[[$flop findITerm CLK] getNet] getName] != [[[$last findITerm CLK] getNet] getName]} {
        incr crossings
      }
      lassign [$flop getLocation] x y
      lassign [$last getLocation] u v
      set longest [expr {max($longest, (abs($x - $u) + abs($y - $v)) / double($dbu))}]
    }
    set last $flop
  }
  return [list $crossings $longest]
}

set reorder_report {}
set reorder_before 0
set reorder_after 0
set reorder_longest_before 0.0
set reorder_longest_after 0.0
set reorder_groups 0
set reorder_moved 0
set reorder_removed 0
set reorder_total_wire 0.0
# The pin on the last flop's QN net that leads to a scan_out port, through buffers
proc scan_reorder_out_pin {bterm} {
  set net [$bterm getNet]
  set pin ""
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list $pin $inst]
    }
    if {![scan_reorder_is_buffer $inst]} {
      return ""
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  return ""
}

for {set index 0} {[$block findBTerm "scan_in\[$index\]"] != "NULL"} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port == "NULL"} {
    utl::error FLW 70 "chain $index has no scan_out port"
  }
  lassign [scan_reorder_loads [$in_port getNet]] pins
  if {[llength $pins] != 1} {
    utl::error FLW 71 "chain $index: scan_in reaches [llength $pins] scan inputs"
  }
  set chain_in [[lindex $pins 0] getNet]

  # Walk the chain from scan_in to scan_out
  set flops {}
  set side_buffers {}
  set net $chain_in
  while {1} {
    lassign [scan_reorder_loads $net] pins buffers
    set side_buffers [concat $side_buffers $buffers]
    if {[llength $pins] == 0} {
      break
    }
    if {[llength $pins] > 1} {
      utl::error FLW 71 "chain $index: net [$net getName] reaches [llength $pins] scan inputs"
    }
    set flop [[lindex $pins 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      utl::error FLW 72 "chain $index does not end"
    }
  }
  set out_end [scan_reorder_out_pin $out_port]
  if {$out_end == "" || [lindex $out_end 0] == "" || [lindex $out_end 1] != [lindex $flops end]} {
    utl::error FLW 73 "chain $index: the last flop [[lindex $flops end] getName] does not lead to scan_out through a buffer"
  }
  set out_pin [lindex $out_end 0]

  # Units: a flop, or a synchronizer's two stages
  set units {}
  set position 0
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set flop [lindex $flops $k]
    set members [list $flop]
    if {[string match *sync_q1* [$flop getName]]} {
      set second [lindex $flops [expr {$k + 1}]]
      if {$second == "" || [$second getName] != [string map {sync_q1 sync_q2} [$flop getName]]} {
        utl::error FLW 74 "chain $index: [$flop getName] is not followed by its second stage"
      }
      lappend members $second
      incr k
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    lappend units [list $leaf $k $members]
  }

  # Reorder window by window of the stitched order, so that each link stays short: within a window the
  # units that share a leaf clock net follow each other, the groups follow their mean stitched position
  # (the leaf that the last window ended on first), and each group goes to its nearest unit next.
  # The first and the last unit keep their places, next to the chain's ports.
  set head [lindex $units 0]
  set tail [lindex $units end]
  set order [lindex $head 2]
  set groups_in_chain 0
  set leaf_now [lindex $head 0]
  lassign [[lindex $head 2 end] getLocation] at_x at_y
  set inner [lrange $units 1 end-1]
  for {set first 0} {$first < [llength $inner]} {incr first $::scan_reorder_window} {
    set window [lrange $inner $first [expr {$first + $::scan_reorder_window - 1}]]
    set groups [dict create]
    foreach unit $window {
      dict lappend groups [lindex $unit 0] $unit
    }
    incr groups_in_chain [dict size $groups]
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0.0
      foreach unit $members {
        set sum [expr {$sum + [lindex $unit 1]}]
      }
      set key [expr {$leaf == $leaf_now ? -1.0 : $sum / [llength $members]}]
      lappend keyed [list $key $members $leaf]
    }
    foreach group [lsort -real -index 0 $keyed] {
      set leaf_now [lindex $group 2]
      set left {}
      foreach unit [lindex $group 1] {
        lassign [[lindex $unit 2 0] getLocation] x y
        lappend left [list $x $y $unit]
      }
      while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [lindex $left $i] x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set unit [lindex $left $best 2]
        set left [lreplace $left $best $best]
        foreach member [lindex $unit 2] {
          lappend order $member
        }
        lassign [[lindex $unit 2 end] getLocation] at_x at_y
      }
    }
  }

  if {[llength $units] > 1} {
    set order [concat $order [lindex $tail 2]]
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 75 "chain $index: [llength $order] of [llength $flops] flops ordered"
  }
  if {[string match *sync_q1* [[lindex $order end] getName]]} {
    utl::error FLW 76 "chain $index would end on synchronizer stage [[lindex $order end] getName]"
  }

  # Wire the new order: each SI from its predecessor's QN net, scan_out from the last
  set old_previous [dict create]
  set last ""
  foreach flop $flops {
    dict set old_previous [$flop getName] $last
    set last [$flop getName]
  }
  set previous $chain_in
  set moved 0
  set last ""
  set wire 0.0
  set last_location {}
  for {set k 0} {$k < [llength $order]} {incr k} {
    set flop [lindex $order $k]
    if {[dict get $old_previous [$flop getName]] != $last} {
      incr moved
    }
    set last [$flop getName]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    lassign [$flop getLocation] x y
    if {$last_location != {}} {
      set wire [expr {$wire + (abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])) / double($dbu)}]
    }
    set last_location [list $x $y]
  }
  $out_pin disconnect
  $out_pin connect $previous

  # Remove the buffers of the old links that now drive nothing
  set names {}
  foreach buffer $side_buffers {
    lappend names [$buffer getName]
  }
  set names [lsort -unique $names]
  set removed 1
  while {$removed} {
    set removed 0
    foreach name $names {
      set buffer [$block findInst $name]
      if {$buffer == "NULL"} {
        continue
      }
      set out [[$buffer findITerm Y] getNet]
      set loads 0
      if {$out != "NULL"} {
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {[llength [$out getBTerms]] > 0} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $buffer
        if {$out != "NULL"} {
          odb::dbNet_destroy $out
        }
        incr reorder_removed
        set removed 1
      }
    }
  }

  incr reorder_groups $groups_in_chain
  lassign [scan_reorder_links $flops] crossings longest
  incr reorder_before $crossings
  set reorder_longest_before [expr {max($reorder_longest_before, $longest)}]
  lassign [scan_reorder_links $order] crossings longest
  incr reorder_after $crossings
  set reorder_longest_after [expr {max($reorder_longest_after, $longest)}]
  incr reorder_moved $moved
  set reorder_total_wire [expr {$reorder_total_wire + $wire}]
  puts [format "Scan reorder: chain %2d  %5d flops in %4d leaf groups, %5d links changed, %8.0f um between flops" \
    $index [llength $order] $groups_in_chain $moved $wire]
  lappend reorder_report [list $index [llength $order] [format %.0f $wire] [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
}
puts [format "Scan reorder: %d chains, %d leaf groups, %d links changed, %d cells of old links removed, %.0f um between flops" \
  [llength $reorder_report] $reorder_groups $reorder_moved $reorder_removed $reorder_total_wire]
puts [format "Scan reorder: leaf clock changes along the chains %d before, %d after; longest link %.1f um before, %.1f um after" \
  $reorder_before $reorder_after $reorder_longest_before $reorder_longest_after]

# Write the chain list anew: lengths and domains stay, ends and wire change
if {[info exists ::env(REPORTS_DIR)]} {
  set path $::env(REPORTS_DIR)/scan_chains.rpt
  set file [open $path r]
  set old {}
  foreach line [split [read $file] "\n"] {
    if {$line != "" && ![string match "#*" $line]} {
      dict set old [lindex $line 0] $line
    }
  }
  close $file
  set file [open $path w]
  puts $file "# chain domain length wire_um first last"
  foreach line $reorder_report {
    lassign $line index length wire first last
    if {![dict exists $old $index] || [lindex [dict get $old $index] 2] != $length} {
      utl::error FLW 77 "chain $index: the stitch report does not give length $length"
    }
    puts $file [join [list $index [lindex [dict get $old $index] 1] $length $wire $first $last] " "]
  }
  close $file
}
