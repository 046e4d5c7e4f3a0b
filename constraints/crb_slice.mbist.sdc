# Slice timing, MBIST mode

# Core clock: 0.908 ns, the 1.1 GHz speed grade
create_clock -name core_clk -period 908 [get_ports clk]
set port_clock core_clk

# Test controls
# Scan test is off while the march runs.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the march runs.
set_case_analysis 0 [get_ports scan_en]
# The collars hand the macros to the march. The select register gives its value inverted on QN.
set_case_analysis 0 [get_pins u_bist.collar_sel*/QN]

source constraints/crb_slice.common.sdc
