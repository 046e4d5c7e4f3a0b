# Slice timing, scan shift mode

# Shift clock
create_clock -name shift_clk -period 5000 [get_ports clk]
set port_clock shift_clk

# Test controls
# Scan test holds the test clocking for the whole shift.
set_case_analysis 1 [get_ports test_mode]
# The chains shift on every edge.
set_case_analysis 1 [get_ports scan_en]

source constraints/crb_slice.common.sdc
