# Spare flip-flop clocks

# Called with spare_clock_step "take" before the tree is built and "hang" after it. The spare flops
# stand apart on the grid, so as sinks of the builder they would each pull a branch of their own
# across the core. They are taken off the clock for the tree and hung on the nearest leaf of the
# functional tree, whose leaf buffers the level names by spare_leaf_pattern.
set block [ord::get_db_block]
if {$spare_clock_step eq "take"} {
    set ::spare_flop_clocks {}
    foreach inst [$block getInsts] {
        if {![string match spare_g*_dff_* [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 46 "Spare flop [$inst getName] has no clock"
        }
        lappend ::spare_flop_clocks [$inst getName]
        $iterm disconnect
    }
    puts "Spare flops: [llength $::spare_flop_clocks] taken off the clock for the tree"
    return
}

# Collect the leaf buffers of the functional tree
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $spare_leaf_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend leaves [list [[$inst findITerm Y] getNet] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $leaves] == 0} {
    utl::error FLW 47 "No leaf buffer matches $spare_leaf_pattern"
}

# Hang each spare flop on the nearest leaf
set units [$block getDbUnitsPerMicron]
set farthest 0.0
foreach name $::spare_flop_clocks {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $net $distance]
        }
    }
    [$inst findITerm CLK] connect [lindex $nearest 0]
    set farthest [expr {max($farthest, [lindex $nearest 1] / $units)}]
}
puts [format "Spare flops: %d hung on the nearest leaf of the tree, at most %.1f um from its buffer" \
    [llength $::spare_flop_clocks] $farthest]
