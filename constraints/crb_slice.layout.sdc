# Slice timing for the layout

# Core clock
# The period comes from the speed grade that the build or the sign-off names: 908 ps for 1.1 GHz,
# 1000 ps for 1.0 GHz.
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
set port_clock core_clk

# Test controls
# test_mode and scan_en stay free here, as scan_en does in the shift mode, so that the layout times the
# shift paths from each scan flop to the next, and the capture paths, at 1 GHz and repairs their hold.

source constraints/crb_slice.common.sdc

# Scan enable
# scan_en gets the budget of the other inputs, so that its tree to every scan flop is built and timed.
set_input_delay {*}$port_edge -max 400 [get_ports scan_en]
set_input_delay {*}$port_edge -min 0 [get_ports scan_en]
