# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {double([$die dx]) / $dbu / $width}]

# Hide the supply nets and the upper grid so that the placement stays readable
set options {}
foreach control {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}

# Draw the cell density, since single cells are below a pixel at this scale
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
puts "Picture: wrote $::env(PICTURE_PNG) at [format %.3f $resolution] um per pixel"
