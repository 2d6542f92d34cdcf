# Routed parasitics

foreach name {VIEWS_DEF VIEWS_LEFS VIEWS_LIBS VIEWS_RULES VIEWS_RC VIEWS_SPEF} {
  if {![info exists ::env($name)]} {
    puts "extract: $name is not set"
    exit 1
  }
}

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Read the libraries for their units, which the platform's wire values are given in
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# Give the vias the platform's resistance
# The technology LEF leaves the cuts without one, and the extraction rules then take them as shorts.
source $::env(VIEWS_RC)
set tech [ord::get_db_tech]
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
  puts "extract: $cut [format %.1f [[$tech findLayer $cut] getResistance]] ohm a cut"
}

# Extract and write the SPEF
puts "extract: extracting [llength [[ord::get_db_block] getNets]] nets"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
puts "extract: wrote $::env(VIEWS_SPEF)"
