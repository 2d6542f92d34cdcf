# Threshold-voltage mix check

set limit 35.0

proc fail {message} {
  puts "check slvt_share   FAIL  $message"
  puts "0 passed, 1 failed"
  exit 1
}

# Read the design
foreach name {CHECK_DEF CHECK_LEFS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  fail $message
}
set block [ord::get_db_block]

# Count cells by flavor
# ASAP7 names end in _L, _SL or _R for LVT, SLVT and RVT.
set counts [dict create L 0 SL 0 R 0]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor]} {
    fail "cell [$inst getName] has master $name of no known flavor"
  }
  dict incr counts $flavor
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  fail "no standard cells in $::env(CHECK_DEF)"
}

# Report the shares
foreach {flavor label} {L LVT SL SLVT R RVT} {
  puts [format "Vt share: %-4s %6d cells %6.2f%%" $label [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
puts "Vt share: $physical taps, fill and decap cells not counted"
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "check slvt_share   FAIL  %.2f%% of %d cells, limit %.0f%%" $share $total $limit]
  puts "0 passed, 1 failed"
  exit 1
}
puts [format "check slvt_share   PASS  %.2f%% of %d cells, limit %.0f%%" $share $total $limit]
puts "1 passed, 0 failed"
