# Final slack by corner

# Read the extracted parasitics into each corner
# The final report reads them once for all corners, which leaves fast-corner hold a few ps off
# from sign-off, where each corner is timed in a session of its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report setup at the slow corner and hold at the fast corner
report_checks -path_delay max -corner slow -fields {slew cap} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap} -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
