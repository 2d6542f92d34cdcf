# Clock trunk and tree preparation

source [file join [file dirname [info script]] geometry.tcl]
set trunk_cell BUFx24_ASAP7_75t_SL

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree and trunk run on M5 and M6 at about 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# cts_post.tcl hangs each pin on the register tree next to it once the tree is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 50 "macro [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock trunk: [llength $::sram_clock_pins] SRAM clock pins set aside"

# Swap the clock gates for fast ones
# The RTL's gate is the smallest RVT one, which took 43 ps at SS on the latest branch of the
# tree. The SLVT gate of four times the drive takes about 21 ps and drives its leaf buffers itself.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock trunk: $swapped clock gates swapped to [$gate_master getName]"

# Split wide clock-gate domains
# A gate that clocks thousands of registers over 100 um needs a tree of four levels behind it, and
# the rest of the clock is delayed to match. Each copy of the gate takes a compact group of at most
# 256 registers, so the tree behind it is as shallow as a leaf cluster. Copies share the enable and
# the test enable, so they open and close together. Groups of 24 made the tree 13 ps earlier at
# CTS, but left 64 ps of routed skew and a 49 ps setup miss between twiddle registers on
# neighbouring gates.
set gate_limit 256

proc split_sinks {sinks count} {
  if {$count == 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set left_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $left_count / $count}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated == "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [expr {([llength $sinks] + $gate_limit - 1) / $gate_limit}]
  if {$count < 2} {
    continue
  }
  set groups [split_sinks $sinks $count]
  for {set index 1} {$index < $count} {incr index} {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink [lindex $groups $index] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "Clock trunk: $copies clock-gate copies made for domains over $gate_limit registers"

# Move each clock gate to the middle of its registers
# Placement leaves a gate near its enable logic, up to 60 um from the registers that it clocks, and
# the tree behind it then runs that far after the gate. Legalization follows.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated == "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$loads > 0} {
    $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
    incr moved
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "Clock trunk: $moved clock gates moved to their registers"

# Find the root position
# The tree starts in the middle of the bend, above the clock pin, at the height of the mean clock pin
# of the registers on clk.
set clock_net [[$block findBTerm clk] getNet]
set sum_y 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
if {$sinks == 0} {
  utl::error FLW 51 "clk has no loads"
}
set root_x [expr {($bend_x0 + $bend_x1) / 2}]
set root_y [expr {$sum_y / $sinks / $dbu}]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set entry_x [to_microns $pin_x]
set entry_y [expr {$y0 + 1.0}]

# Build the trunk
# An entry buffer at the pin drives the trunk north to a root buffer, which drives every clk sink.
# The trunk is kept whole, or the tree builder would buffer it again as a long clock wire.
set entry [insert_buffer -buffer_cell $trunk_cell -net [$clock_net getName] \
  -location [list $entry_x $entry_y] -buffer_name clock_trunk_entry -net_name clock_trunk]
set entry [$block findInst [get_full_name $entry]]
set root [insert_buffer -buffer_cell $trunk_cell -net [[[$entry findITerm Y] getNet] getName] \
  -location [list $root_x $root_y] -buffer_name clock_tree_root -net_name clock_tree]
set root [$block findInst [get_full_name $root]]
set trunk_net [[$entry findITerm Y] getNet]
set tree_net [[$root findITerm Y] getNet]
if {[[$root findITerm A] getNet] != $trunk_net || [llength [$trunk_net getITerms]] != 2} {
  utl::error FLW 52 "the trunk does not run from [$entry getName] to [$root getName] alone"
}
$trunk_net rename clock_trunk
$tree_net rename clock_tree
$entry rename clock_trunk_entry
$root rename clock_tree_root
foreach inst [list $entry $root] {
  $inst setPlacementStatus PLACED
}
set_dont_touch [list [$entry getName] [$root getName] [$trunk_net getName]]
puts [format "Clock trunk: pin at %.2f %.2f, entry %s, root %s at %.2f %.2f, %d sinks" \
  $entry_x [to_microns $pin_y] [$entry getName] [$root getName] $root_x $root_y $sinks]

# Build the tree from SLVT buffers
# With LVT buffers the tree came out 40 ps later, and its cells are about 1% of the total.
set tree_buffers {}
foreach size {4 6f 8 10 12f 16f 24} {
  lappend tree_buffers BUFx${size}_ASAP7_75t_SL
}
set_cts_config -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL

# Route the trunk on M5 and M6 at five times the least width
# The layers' width tables allow only 0.024 um and then 0.12 um on M5, and 0.032 and then 0.16 um
# on M6. A doubled width is not in them, so the router drew the whole trunk at the least width and
# wrote it as taper (2.7 kohm over 130 um, 22.5 ps of wire and a 73 ps slew at the root on the
# freeze run). Wires that wide need 0.072 um of space on both layers.
create_ndr -name clock_trunk -width {M1:M4 *1 M5 0.12 M6 0.16 M7:M9 *1} \
  -spacing {M1:M4 *1 M5:M6 0.072 M7:M9 *1}
foreach net [list $clock_net $trunk_net] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -clock M5-M6
