# Pin placement

source [file join [file dirname [info script]] geometry.tcl]

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread a group evenly along one edge
# West and south pins are forced onto the die edge. Notch pins are drawn by hand, because the die's
# bounding box has no edge there. The router takes the notch for a wide obstruction, so a pin that
# touches it is a short, and one that stops a pitch short breaks the 72 nm spacing to wide metal.
# Each notch pin ends two M4 pitches inside the edge, and sits on an M4 track.
set pin_length 0.24
set m4_pitch 0.048
set m4_offset 0.012
proc place_group {ports edge from to} {
  upvar die_notch_x die_notch_x pin_length pin_length m4_pitch m4_pitch m4_offset m4_offset
  set count [llength $ports]
  if {$count == 0} {
    utl::error FLW 30 "no ports to place on the $edge edge"
  }
  set step [expr {($to - $from) / double(max($count, 2) - 1)}]
  set index 0
  foreach port $ports {
    set position [format %.3f [expr {$from + $index * $step}]]
    switch $edge {
      west {
        place_pin -pin_name $port -layer M4 -location [list 0 $position] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $port -layer M5 -location [list $position 0] -force_to_die_boundary
      }
      notch {
        set x [format %.3f [expr {$die_notch_x - 2 * $m4_pitch - $pin_length / 2}]]
        set y [format %.3f [expr {$m4_offset + round(($position - $m4_offset) / $m4_pitch) * $m4_pitch}]]
        place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size [list $pin_length 0.024]
      }
    }
    incr index
  }
  puts [format "Pins: %3d on the %-5s edge from %7.2f to %7.2f um" $count $edge $from $to]
}

# Keep pins clear of the corners and of macro edges
set clearance 3.0

# Place the bins on the west edge above layer 0
set bins [concat [ports_matching $block bin_valid] [ports_matching $block bin_sym] \
  [ports_matching $block bin_prb] [ports_matching $block bin_tag*] [ports_matching $block bin_data*]]
place_group $bins west [expr {$layer0_top + $clearance}] [expr {$die_y1 - $clearance}]

# Place the weights on the notch edge
set weights [concat [ports_matching $block wgt_valid] [ports_matching $block wgt_last] \
  [ports_matching $block wgt_ready] [ports_matching $block wgt_data*]]
place_group $weights notch [expr {$die_notch_y + $clearance}] [expr {$die_y1 - $clearance}]

# Place the south edge from west to east
# The core clock and reset enter below the middle of the bend. The LLRs follow toward layer 1,
# the APB group lies under the first layer 1 pair and the scan ports under the second.
set bend_middle [expr {($bend_x0 + $bend_x1) / 2}]
place_group [list clk rst_n] south [expr {$bend_middle - 0.5}] [expr {$bend_middle + 0.5}]

set llrs [concat [ports_matching $block llr_valid] [ports_matching $block llr_layer] \
  [ports_matching $block llr_last] [ports_matching $block llr_ready] [ports_matching $block llr_data*]]
place_group $llrs south [expr {$bend_middle + $clearance}] [expr {$bend_x1 + $pair_width / 2}]

set apb [concat [list apb_clk apb_rst_n] [ports_matching $block apb_sel] \
  [ports_matching $block apb_enable] [ports_matching $block apb_write] [ports_matching $block apb_ready] \
  [ports_matching $block apb_slverr] [ports_matching $block apb_irq] [ports_matching $block apb_addr*] \
  [ports_matching $block apb_wdata*] [ports_matching $block apb_rdata*]]
place_group $apb south [expr {$bend_x1 + $pair_width / 2 + $clearance}] [expr {$x1 - $pair_width}]

set scan [concat [ports_matching $block scan_en] [ports_matching $block scan_in*] \
  [ports_matching $block scan_out*]]
place_group $scan south [expr {$x1 - $pair_width + $clearance}] [expr {$die_x1 - $clearance}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 31 "port [$bterm getName] belongs to no pin group"
  }
}
