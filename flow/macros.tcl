# Macro placement

source [file join [file dirname [info script]] geometry.tcl]

# Find the macros by master
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [macros_of $block fakeram7_256x256]
set seeds [macros_of $block fakeram_256x64]
if {[llength $banks] != 8 || [llength $seeds] != 1} {
  utl::error FLW 20 "expected 8 bin buffer macros and 1 seed macro, found [llength $banks] and [llength $seeds]"
}

proc place_pair {left right x y} {
  upvar bank_width bank_width channel channel
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $bank_width + $channel}] $y] -orientation R0
}

# Place layer 0 in the southwest corner
# Two pairs are stacked flush with the south and west edges, with a corridor between them that
# leads both channels east to the IDFT.
lassign [lrange $banks 0 3] l0a l0b l0c l0d
place_pair $l0a $l0b $x0 $y0
place_pair $l0c $l0d $x0 [expr {$y0 + $bank_height + $corridor}]

# Place layer 1 under the notch
# Two pairs in a row, flush with the east edge and the notch's horizontal edge. place_macro snaps
# the pins up to the next M4 track, which would push the tops past the notch edge, so the row is
# asked one M4 pitch lower until it fits.
lassign [lrange $banks 4 7] l1a l1b l1c l1d
set y_layer1 $layer1_bottom
while 1 {
  place_pair $l1a $l1b [expr {$x1 - 2 * $pair_width}] $y_layer1
  place_pair $l1c $l1d [expr {$x1 - $pair_width}] $y_layer1
  if {[to_microns [[[$block findInst $l1a] getBBox] yMax]] <= $notch_y + 1e-6} {
    break
  }
  set y_layer1 [expr {$y_layer1 - 0.048}]
  foreach name [list $l1a $l1b $l1c $l1d] {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

# Place the twiddle seed macro
# Its back abuts the lower layer 0 pair and its pins face east into the bend, where the IDFT is.
set seed [lindex $seeds 0]
place_macro -macro_name $seed -location [list $bend_x0 [expr {$y0 + $bank_height - $seed_height}]] \
  -orientation MY

# Fix and report
foreach name [concat $banks $seeds] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro: %-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
