# Top global route after the repairs

# Repair on the global routes: the design rules, then hold alone, timed with the placement's wire
# estimates. The flow's own repair here is off (SKIP_INCREMENTAL_REPAIR). With setup met by 42 ps
# it sized some 300 cells on paths that met, and with the global routes' estimates it found the
# lane inputs 22 ps short of hold and padded them with about 900 buffers, where the extracted
# routes, the placement's estimates and the tree step all found them met.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair hold in scan shift on the routes, and legalize. With the placement's estimates here, a
# scan input's path to the first flop of its chain came out 13 ps short of hold in the sign-off.
set shift_parasitics -global_routing
source $::env(PROJECT_ROOT)/flow/crb_top/shift_hold.tcl
detailed_placement

# Route every net again. The repairs' incremental routes leave a few gcell edges in the spine over
# their adjusted capacity, which a full route with more rounds clears.
puts "Global route: full route after the repairs"
global_route -congestion_iterations 100 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
