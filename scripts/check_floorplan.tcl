# Floorplan check

set passed 0
set failed 0
set skipped 0
proc result {name status detail} {
  global passed failed skipped
  puts [format "check %-14s %s  %s" $name $status $detail]
  switch $status {
    PASS {incr passed}
    SKIP {incr skipped}
    default {incr failed}
  }
}
proc finish {} {
  global passed failed skipped
  puts "$passed passed, $failed failed, $skipped skipped"
  exit [expr {$failed > 0 ? 1 : 0}]
}

# Run every check
# An error anywhere counts as a failed check, so the script never passes on a check that did not run.
proc run_checks {} {
  global passed failed skipped dbu
  # Targets of the floorplan
  set target_aspect 1.3
  # The outline was sized at 54% utilization for release 1.0 and is kept since, so the check holds
  # the L to that area and the cells to no more than the starting utilization.
  set target_utilization 54.0
  set utilization_tolerance 1.0
  set released_l_area 78669.4
  set min_channel 18.0
  set min_corridor 18.0
  set halo 2.0
  set flush 0.1
  set top_signal_layer M7

  # Read the design
  foreach name {CHECK_DEF CHECK_LEFS CHECK_AREA CHECK_CONFIG} {
    if {![info exists ::env($name)]} {
      result inputs FAIL "$name is not set"
      finish
    }
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
  }
  puts "Read $::env(CHECK_DEF): [llength [$block getInsts]] instances"

  # Find the core
  # The core is the bounding box of the rows and macros. The notch is the part of it that lies
  # outside the die polygon or under a hard placement blockage at its northeast corner, so the
  # check measures the usable L whichever way the outline was drawn.
  set macros {}
  set core_box {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach object [concat [$block getRows] $macros] {
    set box [$object getBBox]
    set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {$core_box == {}} {
      set core_box $edges
    } else {
      lassign $core_box a b c d
      lassign $edges e f g h
      set core_box [list [expr {min($a,$e)}] [expr {min($b,$f)}] [expr {max($c,$g)}] [expr {max($d,$h)}]]
    }
  }
  lassign $core_box cx0 cy0 cx1 cy1
  set die [$block getDieArea]
  # Read the die polygon from the DEF itself, since the database returns it in a form that
  # differs between tools.
  set def_file [open $::env(CHECK_DEF)]
  set def_text [read $def_file]
  close $def_file
  if {![regexp {DIEAREA\s+([^;]*);} $def_text -> die_text]} {
    result outline FAIL "no DIEAREA in $::env(CHECK_DEF)"
    finish
  }
  set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $die_text]
  set notch {}
  foreach point $points {
    lassign [string trim $point "()"] x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch [list [expr {[um $x] - ([um [$die xMax]] - $cx1)}] [expr {[um $y] - ([um [$die yMax]] - $cy1)}]]
    }
  }
  if {$notch == {}} {
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      if {[um [$box xMax]] >= $cx1 - $flush && [um [$box yMax]] >= $cy1 - $flush} {
        set notch [list [um [$box xMin]] [um [$box yMin]]]
      }
    }
  }
  if {$notch == {}} {
    result outline FAIL "no notch: the die is not an L and no hard blockage covers the northeast corner"
    finish
  }
  lassign $notch nx ny

  # Check the outline and notch
  set width [expr {$cx1 - $cx0}]
  set height [expr {$cy1 - $cy0}]
  set notch_width [expr {$cx1 - $nx}]
  set notch_height [expr {$cy1 - $ny}]
  set l_area [expr {$width * $height - $notch_width * $notch_height}]
  set aspect [expr {$width / $height}]
  set detail [format "core %.2f x %.2f um, notch %.2f x %.2f um, aspect %.3f, L area %.1f um2" \
    $width $height $notch_width $notch_height $aspect $l_area]
  if {abs($aspect - $target_aspect) > 0.02 * $target_aspect
      || abs($notch_width / $width - 0.5) > 0.01 || abs($notch_height / $height - 0.5) > 0.01} {
    result outline FAIL $detail
  } else {
    result outline PASS $detail
  }

  # Check that no row lies in the notch
  set stray 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $nx + $flush && [um [$box yMax]] > $ny + $flush} {
      incr stray
    }
  }

  # Check that no cell lies in the notch
  set strays {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $nx + $flush && [um [$box yMax]] > $ny + $flush} {
      lappend strays [$inst getName]
    }
  }
  if {$stray > 0 || [llength $strays] > 0} {
    result notch FAIL "$stray rows and [llength $strays] cells reach into the notch: [lrange $strays 0 4]"
  } else {
    result notch PASS "no rows or cells in the notch"
  }

  # Check the utilization
  set cell_area {}
  set macro_area {}
  if {[catch {open $::env(CHECK_AREA)} area_file]} {
    result utilization FAIL "cannot read $::env(CHECK_AREA)"
  } else {
    foreach line [split [read $area_file] "\n"] {
      regexp {^cell_area_um2\s+([0-9.]+)} $line -> cell_area
      regexp {^macro_area_um2\s+([0-9.]+)} $line -> macro_area
    }
    close $area_file
    set layout_macro_area 0.0
    foreach inst $macros {
      set box [$inst getBBox]
      set layout_macro_area [expr {$layout_macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    if {$cell_area == {}} {
      result utilization FAIL "no cell_area_um2 line in $::env(CHECK_AREA)"
    } else {
      # The macro area is taken from the layout, since the synthesis report may count it from Liberty.
      set utilization [expr {100.0 * ($cell_area + $layout_macro_area) / $l_area}]
      set detail [format "(cells %.1f + macros %.1f) / L %.1f = %.2f%%" \
        $cell_area $layout_macro_area $l_area $utilization]
      if {abs($l_area - $released_l_area) > 0.001 * $released_l_area} {
        result utilization FAIL "$detail, but the L differs from the released $released_l_area um2"
      } elseif {$utilization > $target_utilization + $utilization_tolerance} {
        result utilization FAIL "$detail, over the starting $target_utilization%"
      } else {
        result utilization PASS "$detail, in the released L"
      }
    }
  }

  # Check macro orientations
  set bad {}
  foreach inst $macros {
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
      lappend bad "[$inst getName] [$inst getOrient]"
    }
  }
  if {$bad != {}} {
    result orientation FAIL [join $bad ", "]
  } else {
    result orientation PASS "[llength $macros] macros in R0 or MY"
  }

  # Check that the macros are placed, fixed, inside the core and apart
  set core_box [$block getCoreArea]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
      lappend bad "[$inst getName] outside the core"
    }
    foreach other $macros {
      if {$other == $inst || [$other getName] < [$inst getName]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend bad "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {$bad != {}} {
    result legal FAIL [join [lrange $bad 0 9] ", "]
  } else {
    result legal PASS "[llength $macros] macros fixed, inside the core and apart"
  }

  # Check that every cell's supply pins are connected
  set open_supplies 0
  set example {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] == "NULL"} {
        incr open_supplies
        if {$example == {}} {
          set example "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_supplies > 0} {
    result supplies FAIL "$open_supplies supply pins unconnected, such as $example"
  } else {
    result supplies PASS "every supply pin of [llength [$block getInsts]] instances is connected"
  }

  # Sort the macros
  proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set banks {}
  set seeds {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram7_256x256 {lappend banks $inst}
      fakeram_256x64 {lappend seeds $inst}
      default {result macros FAIL "unexpected macro [$inst getName]"}
    }
  }
  if {[llength $banks] != 8 || [llength $seeds] != 1} {
    result macros FAIL "[llength $banks] bin buffer and [llength $seeds] seed macros, expected 8 and 1"
    finish
  }

  # Check the pairs and channels
  # Every bank macro in MY must face an R0 one to its east at the same height across a free channel.
  set channels {}
  set unpaired {}
  set paired {}
  foreach left $banks {
    if {[$left getOrient] != "MY"} {
      continue
    }
    lassign [box_of $left] lx0 ly0 lx1 ly1
    set partner {}
    foreach right $banks {
      lassign [box_of $right] rx0 ry0 rx1 ry1
      if {[$right getOrient] == "R0" && abs($ry0 - $ly0) < $flush && $rx0 > $lx1
          && ($partner == {} || $rx0 < [lindex [box_of $partner] 0])} {
        set partner $right
      }
    }
    if {$partner == {}} {
      lappend unpaired [$left getName]
      continue
    }
    lappend paired $left $partner
    lappend channels [expr {[lindex [box_of $partner] 0] - $lx1}]
  }
  foreach inst $banks {
    if {[lsearch $paired $inst] < 0 && [lsearch $unpaired [$inst getName]] < 0} {
      lappend unpaired [$inst getName]
    }
  }
  set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
  set detail [format "%d pairs, channels %s um" [llength $channels] \
    [join [lmap c $channels {format %.2f $c}] " "]]
  if {$unpaired != {} || $narrowest < $min_channel} {
    result channels FAIL "$detail; unpaired: [join $unpaired {, }]"
  } else {
    result channels PASS $detail
  }

  # Check the banks' places
  # Layer 0 is the group west of the notch, stacked in the southwest corner; layer 1 lies under the
  # notch, flush with the east edge and the notch's horizontal edge.
  set layer0 {}
  set layer1 {}
  foreach inst $banks {
    if {[lindex [box_of $inst] 2] <= $nx} {
      lappend layer0 $inst
    } else {
      lappend layer1 $inst
    }
  }
  set faults {}
  if {[llength $layer0] != 4 || [llength $layer1] != 4} {
    lappend faults "[llength $layer0] macros west of the notch and [llength $layer1] under it"
  } else {
    set ys [lsort -real -unique [lmap inst $layer0 {format %.3f [lindex [box_of $inst] 1]}]]
    set west [tcl::mathfunc::min {*}[lmap inst $layer0 {lindex [box_of $inst] 0}]]
    if {[llength $ys] != 2} {
      lappend faults "layer 0 is not two stacked pairs"
    } else {
      set lower_top [tcl::mathfunc::max {*}[lmap inst $layer0 {
        expr {[lindex [box_of $inst] 1] < [lindex $ys 1] ? [lindex [box_of $inst] 3] : 0}}]]
      set corridor [expr {[lindex $ys 1] - $lower_top}]
      if {[lindex $ys 0] - $cy0 > $flush} {lappend faults "layer 0 is not flush with the south edge"}
      if {$corridor < $min_corridor} {lappend faults [format "corridor %.2f um" $corridor]}
    }
    if {$west - $cx0 > $flush} {lappend faults "layer 0 is not flush with the west edge"}
    set tops [lsort -unique [lmap inst $layer1 {format %.3f [lindex [box_of $inst] 3]}]]
    set east [tcl::mathfunc::max {*}[lmap inst $layer1 {lindex [box_of $inst] 2}]]
    if {[llength $tops] != 1 || $ny - [lindex $tops 0] > $flush || [lindex $tops 0] > $ny + 1e-3} {
      lappend faults "layer 1 is not one row flush with the notch edge"
    }
    if {$cx1 - $east > $flush} {lappend faults "layer 1 is not flush with the east edge"}
  }
  if {$faults != {}} {
    result banks FAIL [join $faults "; "]
  } else {
    result banks PASS [format "layer 0 corridor %.2f um, layer 1 top at %.2f um under the notch at %.2f um" \
      $corridor [lindex $tops 0] $ny]
  }

  # Check the twiddle seed macro
  # Its pins are on its west edge in R0 and its east edge in MY, and must face open core of at least
  # a channel's width.
  set seed [lindex $seeds 0]
  lassign [box_of $seed] sx0 sy0 sx1 sy1
  if {[$seed getOrient] == "MY"} {
    set face [list $sx1 $sy0 [expr {$sx1 + $min_channel}] $sy1]
  } else {
    set face [list [expr {$sx0 - $min_channel}] $sy0 $sx0 $sy1]
  }
  lassign $face fx0 fy0 fx1 fy1
  set blocked {}
  foreach inst $banks {
    lassign [box_of $inst] mx0 my0 mx1 my1
    if {$mx0 < $fx1 && $mx1 > $fx0 && $my0 < $fy1 && $my1 > $fy0} {
      lappend blocked [$inst getName]
    }
  }
  if {$fx0 < $cx0 || $fx1 > $cx1 || $blocked != {}} {
    result seed FAIL "the pins of [$seed getName] do not face open core ([join $blocked {, }])"
  } else {
    result seed PASS [format "[$seed getName] %s at %.2f %.2f, pins face %s" [$seed getOrient] $sx0 $sy0 \
      [expr {[$seed getOrient] == "MY" ? "east" : "west"}]]
  }

  # Check the keep-outs
  # No standard cell may come closer to a macro than the halo.
  set intruders 0
  set example {}
  set macro_boxes [lmap inst $macros {box_of $inst}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] ix0 iy0 ix1 iy1
    foreach box $macro_boxes {
      lassign $box mx0 my0 mx1 my1
      if {$ix0 < $mx1 + $halo - 1e-3 && $ix1 > $mx0 - $halo + 1e-3
          && $iy0 < $my1 + $halo - 1e-3 && $iy1 > $my0 - $halo + 1e-3} {
        incr intruders
        if {$example == {}} {
          set example "[$inst getName] at [format %.2f,%.2f $ix0 $iy0]"
        }
      }
    }
  }
  if {$intruders > 0} {
    result keepouts FAIL "$intruders cells within $halo um of a macro, such as $example"
  } else {
    result keepouts PASS "no cell within $halo um of a macro"
  }

  # Check the pin sides
  proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
          [[$box getTechLayer] getName]]
      }
    }
    return $boxes
  }
  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_y1 [um [$die yMax]]
  set die_nx [expr {$nx + ([um [$die xMax]] - $cx1)}]
  set die_ny [expr {$ny + ([um [$die yMax]] - $cy1)}]
  set counts [dict create west 0 notch 0 south 0]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
      continue
    }
    if {[string match bin_* $name]} {
      set side west
    } elseif {[string match wgt_* $name]} {
      set side notch
    } elseif {[regexp {^(llr_|apb_|scan_)} $name] || [lsearch {clk rst_n} $name] >= 0} {
      set side south
    } else {
      lappend misplaced "$name (no group)"
      continue
    }
    set boxes [pin_box $bterm]
    if {$boxes == {}} {
      lappend misplaced "$name (not placed)"
      continue
    }
    lassign [lindex $boxes 0] px0 py0 px1 py1
    switch $side {
      west {set ok [expr {abs($px0 - $die_x0) < $flush}]}
      south {set ok [expr {abs($py0 - $die_y0) < $flush}]}
      notch {set ok [expr {abs($px1 - $die_nx) < $flush && $py0 > $die_ny && $py1 < $die_y1}]}
    }
    if {$ok} {
      dict incr counts $side
    } else {
      lappend misplaced "$name (not on the $side edge)"
    }
  }
  # The core clock must enter below the bend, between the two banks.
  set clock_x [lindex [lindex [pin_box [$block findBTerm clk]] 0] 0]
  set bend_x0 [tcl::mathfunc::max {*}[lmap inst $layer0 {lindex [box_of $inst] 2}]]
  set bend_x1 [tcl::mathfunc::min {*}[lmap inst $layer1 {lindex [box_of $inst] 0}]]
  if {$clock_x < $bend_x0 || $clock_x > $bend_x1} {
    lappend misplaced [format "clk at x %.2f, outside the bend %.2f to %.2f" $clock_x $bend_x0 $bend_x1]
  }
  set detail [format "west %d, notch %d, south %d" [dict get $counts west] [dict get $counts notch] \
    [dict get $counts south]]
  if {$misplaced != {}} {
    result pins FAIL "$detail; [join [lrange $misplaced 0 9] {, }]"
  } else {
    result pins PASS "$detail, clk at x [format %.2f $clock_x]"
  }

  # Check the scan chains
  # Every flop must be a scan flop. Once the chains are stitched, each scan_in[i] must reach
  # scan_out[i] through SI and QN pins, buffers and inverters, and every scan flop must be on a chain.
  set scan_flops 0
  set open_inputs 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      incr scan_flops
      if {[[$inst findITerm SI] getNet] == "NULL"} {
        incr open_inputs
      }
    } elseif {[regexp {^DFF[HL]Q} $master_name]} {
      lappend plain_flops [$inst getName]
    }
  }
  proc next_on_chain {net depth} {
    if {$depth > 64} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] == "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master_name] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            set found [next_on_chain [$output getNet] [expr {$depth + 1}]]
            if {$found != {}} {
              return $found
            }
          }
        }
      }
    }
    return {}
  }
  if {$plain_flops != {}} {
    result chains FAIL "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
  } elseif {$scan_flops == 0} {
    result chains FAIL "no scan flops"
  } elseif {$open_inputs == $scan_flops} {
    result chains SKIP "not stitched yet: all $scan_flops scan flops have SI open"
  } elseif {$open_inputs > 0} {
    result chains FAIL "$open_inputs of $scan_flops scan flops have SI open"
  } else {
    set lengths {}
    set on_chains 0
    set broken {}
    foreach bterm [$block getBTerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
      }
      set net [$bterm getNet]
      set length 0
      set end {}
      while {$net != "NULL" && $length <= $scan_flops} {
        set found [next_on_chain $net 0]
        if {$found == {}} {
          break
        }
        lassign $found kind object
        if {$kind == "port"} {
          set end $object
          break
        }
        incr length
        set net [[$object findITerm QN] getNet]
      }
      if {$end != "scan_out\[$index\]"} {
        lappend broken "scan_in\[$index\] ends at '$end' after $length flops"
      }
      lappend lengths $length
      incr on_chains $length
    }
    if {$broken != {} || $on_chains != $scan_flops} {
      result chains FAIL "$on_chains of $scan_flops flops on chains; [join [lrange $broken 0 3] {; }]"
    } else {
      result chains PASS "[llength $lengths] chains, lengths [join [lsort -integer $lengths] { }]"
    }
  }

  # Check the routing layers
  # Signals stay on M1 to M7, the flow's top routing layer is M7, and M8 and M9 carry supply alone,
  # whose pins are M9 straps.
  set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  set faults {}
  if {[catch {open $::env(CHECK_CONFIG)} config_file]} {
    lappend faults "cannot read $::env(CHECK_CONFIG)"
  } else {
    set setting {}
    foreach line [split [read $config_file] "\n"] {
      regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> setting
    }
    close $config_file
    if {$setting != $top_signal_layer} {
      lappend faults "MAX_ROUTING_LAYER is '$setting'"
    }
  }
  set signal_wires 0
  foreach net [$block getNets] {
    set supply [expr {[lsearch {POWER GROUND} [$net getSigType]] >= 0}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {!$supply && $layer != "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend faults "special wire of [$net getName] on [$layer getName]"
        }
      }
    }
    set wire [$net getWire]
    if {!$supply && $wire != "NULL"} {
      incr signal_wires
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
          set layer [$decoder getLayer]
          if {[$layer getRoutingLevel] > $top_level} {
            lappend faults "signal net [$net getName] on [$layer getName]"
            break
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set supply [expr {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0}]
    foreach box [pin_box $bterm] {
      set layer [lindex $box 4]
      set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
      if {$supply && $layer != "M9"} {
        lappend faults "supply pin [$bterm getName] on $layer"
      } elseif {!$supply && $level > $top_level} {
        lappend faults "signal pin [$bterm getName] on $layer"
      }
    }
  }
  if {$faults != {}} {
    result layers FAIL [join [lrange $faults 0 9] "; "]
  } else {
    result layers PASS "MAX_ROUTING_LAYER $top_signal_layer, supply pins on M9, $signal_wires routed signal nets"
  }
}
if {[catch {run_checks} message]} {
  result error FAIL $message
}
finish
