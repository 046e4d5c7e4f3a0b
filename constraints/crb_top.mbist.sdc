# Top timing, MBIST mode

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

# Lockup latches
# The lockup latches lie on the scan chains alone, which shift only on the 5 ns shift clock, so the
# paths into and out of them get five core cycles here. Hold stays on the launching edge. They are
# stitched in by the layout, so a netlist from synthesis has none.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_multicycle_path -setup 5 -from $lockup_latches
    set_multicycle_path -hold 4 -from $lockup_latches
    set_multicycle_path -setup 5 -to [get_pins scan_lockup_*/D]
    set_multicycle_path -hold 4 -to [get_pins scan_lockup_*/D]
}
