# Top timing, scan shift mode

# Shift clock
create_clock -name shift_clk -period 5000 [get_ports clk]
set core_clock shift_clk
set register_clock shift_clk

# Test controls
# Scan test holds for the whole shift, so the clock mux passes clk to the register port and every
# chain shifts on shift_clk.
set_case_analysis 1 [get_ports test_mode]
# The chains shift on every edge.
set_case_analysis 1 [get_ports scan_en]
# The tester holds reg_clk low through the shift, since the clock mux takes clk.
set_case_analysis 0 [get_ports reg_clk]

source constraints/crb_top.common.sdc
