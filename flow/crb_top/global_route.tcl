# Top global route after the repairs

# Repair hold in scan shift on the routes, and legalize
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
