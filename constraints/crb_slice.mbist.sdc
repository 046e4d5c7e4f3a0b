# Slice timing, MBIST mode

# Core clock
# The period comes from the speed grade that the build or the sign-off names: 908 ps for 1.1 GHz,
# 1000 ps for 1.0 GHz.
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
set port_clock core_clk

# Test controls
# Scan test is off while the march runs.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the march runs.
set_case_analysis 0 [get_ports scan_en]
# The collars hand the macros to the march. The select register gives its value inverted on QN.
set_case_analysis 0 [get_pins u_bist.collar_sel*/QN]

source constraints/crb_slice.common.sdc
