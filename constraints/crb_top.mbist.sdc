# Top timing, MBIST mode

# Core and register port clocks
# The core period comes from the speed grade that the build or the sign-off names: 908 ps for
# 1.1 GHz, 1000 ps for 1.0 GHz.
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set core_clock core_clk
set register_clock reg_clk

# Test controls
# Scan test is off while the march runs, so the clock mux passes reg_clk to the register port.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the march runs.
set_case_analysis 0 [get_ports scan_en]

# Collars
# Every slice hands its macros to the march. The select registers give their value inverted on QN,
# and they are seen only where the slices are read flat, since a slice's own view has no inner pins.
foreach collar_pin [get_pins -quiet u_slice_*/u_bist.collar_sel*/QN] {
    set_case_analysis 0 $collar_pin
}

source constraints/crb_top.common.sdc
source constraints/crb_top.crossing.sdc
