# Slice timing, scan shift mode

# Shift clock
create_clock -name shift_clk -period 5000 [get_ports clk]
set port_clock shift_clk

# Test controls
# Scan test holds the test clocking for the whole shift.
set_case_analysis 1 [get_ports test_mode]
# scan_en is free: it is high while the chains shift and low for the capture cycle, which runs the
# functional paths on the shift clock. Both are timed here.

source constraints/crb_slice.common.sdc

# Scan enable, with the budget of the other inputs
set_input_delay {*}$port_edge -max 400 [get_ports scan_en]
set_input_delay {*}$port_edge -min 0 [get_ports scan_en]
