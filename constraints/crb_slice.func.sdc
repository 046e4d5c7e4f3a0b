# Slice timing, functional mode

# Core clock: 0.908 ns, the 1.1 GHz speed grade
create_clock -name core_clk -period 908 [get_ports clk]
set port_clock core_clk

# Test controls
# Scan test is off in operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/crb_slice.common.sdc
