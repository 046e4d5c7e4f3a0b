# Top hold repair in scan shift

# Swap the flow's constraints for the shift mode's. There the register port's flops run on the shift
# clock through the test clock mux, beside the core's, and the paths between the two sides are timed.
set ::clock_tree_built 1
delete_clock [all_clocks]
unset_case_analysis [get_ports test_mode]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics $shift_parasitics
puts "Shift mode: worst hold slack [sta::time_sta_ui [sta::worst_slack_cmd min]] ps before repair"

# Pad the paths that miss hold there
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Go back to the flow's constraints
delete_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en reg_clk}]
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics $shift_parasitics
