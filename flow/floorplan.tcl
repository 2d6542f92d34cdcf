# Fulton-EQ outline

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the L of the released outline
# The core is a rectangle of width W and height H with its northeast quarter removed. Release 1.0
# sized it at 54% utilization, and the SoC's slot follows its LEF, so the size is now fixed and
# the utilization falls as cells go.
lassign $::env(CORE_SIZE) width height
lassign $::env(NOTCH_SIZE) notch_width notch_height
set margin $::env(CORE_MARGIN)
set core_area [expr {$width * $height - $notch_width * $notch_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# Check the sizes against rows and sites
set row 0.27
set site 0.054
proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}
foreach {name value step} [list width $width $site height $height [expr {2 * $row}] \
    "notch width" $notch_width $site "notch height" $notch_height [expr {2 * $row}] margin $margin [expr {2 * $row}]] {
  if {![on_grid $value $step]} {
    utl::error FLW 3 "core $name $value um is off the grid of $step um"
  }
}

# Check that the banks fit
# Layer 0 needs two macro rows and the 20 um corridor, layer 1 one macro row under the notch.
set bank_height [expr {[[[ord::get_db] findMaster fakeram7_256x256] getHeight] / double($dbu)}]
set corridor 20.0
if {2 * $bank_height + $corridor > $height} {
  utl::error FLW 1 "core height $height um cannot hold the layer 0 bank"
}
if {$bank_height > $height - $notch_height} {
  utl::error FLW 2 "the notch leaves [expr {$height - $notch_height}] um, less than the layer 1 bank"
}

# Write the polygons
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $width}]
set y1 [expr {$margin + $height}]
set xn [expr {$x1 - $notch_width}]
set yn [expr {$y1 - $notch_height}]
set ::env(CORE_AREA) [lmap v [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1] {format %.3f $v}]
set xd [expr {$x1 + $margin}]
set yd [expr {$y1 + $margin}]
set xdn [expr {$xn + $margin}]
set ydn [expr {$yn + $margin}]
set ::env(DIE_AREA) [lmap v [list 0 0 $xd 0 $xd $ydn $xdn $ydn $xdn $yd 0 $yd] {format %.3f $v}]
unset ::env(CORE_UTILIZATION)

# Keep the notch corner for the later hooks
# The database keeps no core polygon, and the die polygon reads differently from tool to tool.
set notch [odb::dbStringProperty_find $block fulton_notch]
if {$notch == "NULL"} {
  set notch [odb::dbStringProperty_create $block fulton_notch ""]
}
$notch setValue [format "%.3f %.3f" $xn $yn]

# Report the derivation
set l_area [expr {$width * $height - $notch_width * $notch_height}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, fixed core %.1f um2 at %.2f%%" \
  $cell_area $macro_area $core_area [expr {$utilization * 100}]]
puts [format "Outline: core %.3f x %.3f um, notch %.3f x %.3f um, L area %.1f um2, utilization %.2f%%" \
  $width $height $notch_width $notch_height $l_area \
  [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
puts "Outline: core $::env(CORE_AREA)"
puts "Outline: die $::env(DIE_AREA)"
