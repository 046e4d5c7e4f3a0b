# Top timing, scan shift mode

# Shift clock
create_clock -name shift_clk -period 5000 [get_ports clk]
set core_clock shift_clk
set register_clock shift_clk

# Test controls
# Scan test holds for the whole shift, so the clock mux passes clk to the register port and every
# chain shifts on shift_clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en is free: it is high while the chains shift and low for the capture cycle, which runs the
# functional paths on the shift clock, the register port's through the clock mux. Both are timed here.
# The tester holds reg_clk low through the shift, since the clock mux takes clk.
set_case_analysis 0 [get_ports reg_clk]

source constraints/crb_top.common.sdc

# Scan enable, with the scan ports' budget
set_input_delay {*}$lane_edge -max $scan_budget [get_ports scan_en]
set_input_delay {*}$lane_edge -min 0 [get_ports scan_en]
