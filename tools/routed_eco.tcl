# Routed-timing ECO, run by the place-and-route tool after detailed routing
#
# flow/config.mk names this file as POST_DETAIL_ROUTE_TCL, so it runs inside the flow's route
# stage, on the routed database, before 5_2_route.odb is written. It extracts the routed wires at
# both corners and lets laypnr's repair_routed_timing mend the last setup and hold misses: each
# round resizes or buffers cells on the failing paths, routes the touched nets again, extracts
# again, and is undone if it made things worse. The margins are those of the repairs before
# routing, so that the final report and the sign-off read the same picture.

define_process_corner -ext_model_index 0 X
# The register clock skew trim of flow/config.mk goes first, so that the repair mends what it moves.
source $::env(CLOCK_TRIM_TCL)
repair_routed_timing -rounds 3 -setup_margin 2 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -skip_layers
report_worst_slack -max
report_worst_slack -min
