# Slice clock tree preparation

# Estimate the clock's wires on M5, where the tree is routed, rather than at the platform's mean
set_wire_rc -clock -layer M5

# Take the register files off the clock while the tree is built. The builder would put them on a
# macro tree of their own, clocked well apart from the flops around them, so cts.tcl hangs them on
# the register tree afterwards.
set ::register_file_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::register_file_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Took [llength $::register_file_clocks] register file clock pins off the clock for the tree"
