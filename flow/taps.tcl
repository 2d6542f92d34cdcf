# Tap cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master $::env(TAP_CELL_NAME)
set distance 25

# Place the stock pattern
tapcell \
  -distance $distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Collect the taps of each row
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Fill the gaps
# Rows beside a macro that are shorter than about 14 um, as in the bank channels and at the ends of
# the corridor, get no taps from the stock command. A tap is added wherever a point of a row lies
# more than the tap distance from the nearest tap of that row.
set reach [expr {round($distance * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_min [$box xMin]
  set row_max [$box xMax]
  set centres {}
  foreach x [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
    if {$x >= $row_min && $x <= $row_max} {
      lappend centres $x
    }
  }
  set centres [lsort -integer $centres]
  set position $row_min
  foreach x [concat $centres [list [expr {$row_max + $reach}]]] {
    while {$x - $position > $reach} {
      # Put the new tap one reach past the uncovered point, clamped to the row and snapped to a site
      set target [expr {min($position + $reach, $row_max - $tap_width)}]
      set target [expr {$row_min + (($target - $row_min) / $site_width) * $site_width}]
      place_inst -name TAP_FILL_$added -cell $tap_master -status LOCKED \
        -orientation [$row getOrient] \
        -location [list [expr {$target / double($dbu)}] [expr {$y / double($dbu)}]]
      incr added
      set position [expr {$target + $tap_width / 2 + $reach}]
    }
    set position [expr {max($position, $x + $reach)}]
  }
}
puts "Taps: $added added in rows that the stock pattern left uncovered"
