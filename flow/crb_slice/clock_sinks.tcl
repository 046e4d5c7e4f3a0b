# Slice clock tree preparation

# Estimate the clock's wires on M5, where the tree is routed, rather than at the platform's mean
set_wire_rc -clock -layer M5

# Take the register files' clock gates off the clock while the tree is built. The builder would
# balance them with the flops, which puts the register files' clock as late as the registers that
# drive their pins, and their 50 ps hold at every input pin then takes several buffers a pin.
# cts.tcl hangs each gate on the tree afterwards, where its clock arrives ahead of those registers.
set ::register_file_gates {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match *u_gate_macro.u_cell [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::register_file_gates [list [$inst getName] [$net getName]]
    $iterm disconnect
}
if {[llength $::register_file_gates] != 4} {
    puts "Expected the clock gates of 4 register files, found [llength $::register_file_gates]"
    exit 1
}
puts "Took [llength $::register_file_gates] register file clock gates off the clock for the tree"

# Take the spare flops off the clock for the tree
set spare_clock_step take
source $::env(PROJECT_ROOT)/flow/common/spare_clocks.tcl
