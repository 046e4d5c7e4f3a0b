# Top timing, functional mode

# Core and register port clocks
# The core period comes from the speed grade that the build or the sign-off names: 908 ps for
# 1.1 GHz, 1000 ps for 1.0 GHz.
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set core_clock core_clk
set register_clock reg_clk

# Test controls
# Scan test is off in operation, so the clock mux passes reg_clk to the register port.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/crb_top.common.sdc
source constraints/crb_top.crossing.sdc
