# Setup repair at placement

# Repair setup on placement parasitics
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the repaired cells
detailed_placement
optimize_mirroring
utl::info FLW 40 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
