# Top repair after the clock tree

# Hang the spare flops on the nearest leaves below the column taps
set spare_clock_step hang
set spare_leaf_pattern clkbuf_leaf_*_clock_tap_*
source $::env(PROJECT_ROOT)/flow/common/spare_clocks.tcl

# Read the constraints again with the tree built, so that the port delays count from the mean
# arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the clock mux cells again
set_dont_touch [get_cells {u_reg_clk_mux.u_select u_reg_clk_mux.u_select_inv}]

# Repair setup, then hold with the margin
repair_timing_helper

# Repair hold in scan shift too, then legalize
set shift_parasitics -placement
source $::env(PROJECT_ROOT)/flow/crb_top/shift_hold.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
