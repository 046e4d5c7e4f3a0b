# Top timing, functional mode

# Core and register port clocks
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set core_clock core_clk
set register_clock reg_clk

# The clock mux is mapped with a consensus term, so clk passes it even while test_mode is 0.
# Stop core_clk at the register port flops, which run on reg_clk alone outside scan test.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
    [get_pins {u_reg_port.*/CLK u_reg_reset_sync.*/CLK}]

# Test controls
# Scan test is off in operation, so the clock mux passes reg_clk to the register port.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/crb_top.common.sdc
source constraints/crb_top.crossing.sdc
