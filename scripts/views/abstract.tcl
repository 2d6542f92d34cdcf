# Block abstract and netlists

foreach name {VIEWS_DB VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    puts "abstract: $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# Write the netlists
write_verilog $views/fulton_eq.v
write_verilog -include_pwr_gnd $views/fulton_eq_supplies.v
puts "abstract: wrote $views/fulton_eq.v and $views/fulton_eq_supplies.v"

# Cut the outline into rectangles
# The die is an L, so each band between two corner heights is one or more spans in x.
set outline [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {$value} } }]
set heights [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
set rectangles {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend rectangles [list $left $bottom $right $top]
  }
}
puts "abstract: outline of [llength $outline] corners, [llength $rectangles] rectangles"

proc microns {value} {
  string trimright [string trimright [format %.4f [expr {double($value) / $::units}]] 0] .
}
proc rect_lines {boxes} {
  lmap box $boxes { format "      RECT %s %s %s %s ;" {*}[lmap value $box { microns $value }] }
}

# Collect the supply straps on M8, which carry no pins
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M8"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "abstract: [llength $straps] supply straps on M8"

# Write the pins from the database, then the outline and obstructions
set raw $views/fulton_eq.lef.raw
write_abstract_lef -bloat_occupied_layers $raw
set source [open $raw]
set text [read $source]
close $source
file delete $raw
set obstruction [string first "\n  OBS\n" $text]
if {$obstruction < 0} {
  puts "abstract: no OBS section in the written abstract"
  exit 1
}
set lines [list "  OBS" "    LAYER OVERLAP ;" {*}[rect_lines $rectangles]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend lines "    LAYER $layer ;" {*}[rect_lines $rectangles]
}
lappend lines "    LAYER M8 ;" {*}[rect_lines $straps] "  END" "END fulton_eq" "" "END LIBRARY"
set lef [open $views/fulton_eq.lef w]
puts -nonewline $lef [string range $text 0 $obstruction]
puts $lef [join $lines \n]
close $lef
puts "abstract: wrote $views/fulton_eq.lef with [llength [$block getBTerms]] pins"
