# Outline and bank geometry

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Read the L
# floorplan.tcl keeps the notch corner in the block property fulton_notch.
set core [$block getCoreArea]
set die [$block getDieArea]
set x0 [to_microns [$core xMin]]
set y0 [to_microns [$core yMin]]
set x1 [to_microns [$core xMax]]
set y1 [to_microns [$core yMax]]
set die_x1 [to_microns [$die xMax]]
set die_y1 [to_microns [$die yMax]]
set margin [to_microns [expr {[$core xMin] - [$die xMin]}]]
set notch [odb::dbStringProperty_find $block fulton_notch]
if {$notch == "NULL"} {
  utl::error FLW 21 "the block has no notch corner; floorplan.tcl did not run"
}
lassign [$notch getValue] notch_x notch_y
set die_notch_x [expr {$notch_x + $margin}]
set die_notch_y [expr {$notch_y + $margin}]

# Bank geometry
# A pair is two macros whose pin edges face a channel of at least 18 um, MY on the left and R0 on
# the right. The channel is drawn 0.2 um wider so that snapping the macros to tracks keeps it.
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_width [to_microns [$bank_master getWidth]]
set bank_height [to_microns [$bank_master getHeight]]
set seed_master [[ord::get_db] findMaster fakeram_256x64]
set seed_height [to_microns [$seed_master getHeight]]
set channel 18.2
set corridor 20.0
set pair_width [expr {2 * $bank_width + $channel}]

# Regions the rest of the floorplan refers to
# The bend runs from the east side of layer 0 to the west side of layer 1.
set layer0_top [expr {$y0 + 2 * $bank_height + $corridor}]
set layer1_bottom [expr {$notch_y - $bank_height}]
set bend_x0 [expr {$x0 + $pair_width}]
set bend_x1 [expr {$x1 - 2 * $pair_width}]
