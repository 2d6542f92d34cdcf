# Block timing model and constraints

foreach name {VIEWS_DB VIEWS_LIBS VIEWS_SDC VIEWS_SPEF VIEWS_CORNER} {
  if {![info exists ::env($name)]} {
    puts "timing model: $name is not set"
    exit 1
  }
}
set corner [string toupper $::env(VIEWS_CORNER)]
set mode $::env(SIGNOFF_MODE)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
puts "timing model: $mode at $corner, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Write the model or the constraints as read
if {[info exists ::env(VIEWS_LIBERTY)]} {
  write_timing_model -library_name fulton_eq_${mode}_[string tolower $corner] -cell_name fulton_eq $::env(VIEWS_LIBERTY)
  puts "timing model: wrote $::env(VIEWS_LIBERTY)"
}
if {[info exists ::env(VIEWS_WRITE_SDC)]} {
  write_sdc -digits 4 $::env(VIEWS_WRITE_SDC)
  puts "timing model: wrote $::env(VIEWS_WRITE_SDC)"
}
