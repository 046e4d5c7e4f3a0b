# Scan stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set units_per_micron [$block getDbUnitsPerMicron]
set cell_suffix _ASAP7_75t_L
set chain_count $::env(SCAN_CHAINS)
set block_master [expr {[info exists ::env(SCAN_BLOCK_MASTER)] ? $::env(SCAN_BLOCK_MASTER) : ""}]
set block_chains [expr {[info exists ::env(SCAN_BLOCK_CHAINS)] ? $::env(SCAN_BLOCK_CHAINS) : 3}]

# Return the centre of a box
proc scan_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split units into parts of equal flop count, in the order given
proc scan_split {units weights parts} {
    set total 0
    foreach unit $units {
        incr total [dict get $weights $unit]
    }
    set result {}
    set part {}
    set taken 0
    set index 1
    foreach unit $units {
        if {$index < $parts && $taken >= round(double($total) * $index / $parts)} {
            lappend result $part
            set part {}
            incr index
        }
        lappend part $unit
        incr taken [dict get $weights $unit]
    }
    lappend result $part
    while {[llength $result] < $parts} {
        lappend result {}
    }
    return $result
}

# Order a strip of units as a U: up its west half and down its east half, in bands
proc scan_order {units places weights} {
    if {[llength $units] < 2} {
        return $units
    }
    set by_x [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [dict get $places $unit] 0]}]]
    lassign [scan_split [lmap pair $by_x {lindex $pair 0}] $weights 2] west east
    set result {}
    foreach half [list $west $east] rising {1 0} {
        if {[llength $half] == 0} continue
        set ys [lmap unit $half {lindex [dict get $places $unit] 1}]
        set low [tcl::mathfunc::min {*}$ys]
        set bands [expr {max(1, [llength $half] / 8)}]
        set height [expr {max(1.0, double([tcl::mathfunc::max {*}$ys] - $low + 1) / $bands)}]
        set keyed {}
        foreach unit $half {
            lassign [dict get $places $unit] x y
            set band [expr {int(($y - $low) / $height)}]
            if {!$rising} {
                set band [expr {$bands - $band}]
            }
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $unit $band $along]
        }
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend result [lindex $entry 0]
        }
    }
    return $result
}

# Remove a net that drives nothing, with the buffers and ties that only drove it
proc scan_drop_dangling {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    if {[llength $inputs] > 1} return
    odb::dbInst_destroy $inst
    foreach input $inputs {
        scan_drop_dangling $input
    }
}

# Move a pin to a net and clean up what it leaves
proc scan_connect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
        scan_drop_dangling $old
    }
    $iterm connect $net
}

# Return the net on an output pin, making one if it has none
proc scan_output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [[$iterm getInst] getName]_scan_out]
        $iterm connect $net
    }
    return $net
}

# Place a lockup latch behind the step and return its output net
proc scan_lockup {block master name data_net clock_net x y} {
    set latch [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $output
    $latch setLocation [expr {int($x)}] [expr {int($y)}]
    $latch setPlacementStatus PLACED
    return $output
}

# Collect the scan flops with their scan input, output, clock and place
set units {}
set unit_flops {}
set unit_in {}
set unit_out {}
# Return the clock net ahead of any clock gates. Registers behind a gate stay on the tree of the
# gate's clock, which the tree builder balances with the rest, so a step between them needs no
# lockup latch, and the chains can be reordered by clock leaf after the tree.
proc scan_tree_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return $net
}

set unit_clock {}
set places {}
set weights {}
set async_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        set name [$inst getName]
        lappend units $name
        dict set unit_in $name [$inst findITerm SI]
        dict set unit_out $name [$inst findITerm QN]
        dict set unit_clock $name [scan_tree_net [[$inst findITerm CLK] getNet]]
        dict set places $name [scan_center [$inst getBBox]]
        dict set weights $name 1
        dict set unit_flops $name [list $name]
    } elseif {[string match DFF* $master_name] && [$inst findITerm RESETN] ne "NULL"} {
        lappend async_flops $inst
    }
}

# Find the swap's mux ahead of each flop with an asynchronous reset and its open scan input
set stage_in {}
set predecessor {}
foreach flop $async_flops {
    set name [$flop getName]
    set mux_output [[[$flop findITerm D] getNet] getFirstOutput]
    if {$mux_output eq "NULL" || ![string match AO22* [[[$mux_output getInst] getMaster] getName]]} {
        error "Scan stitch: $name has no scan mux ahead of it; run the scan swap first"
    }
    set mux [$mux_output getInst]
    dict set stage_in $name [$mux findITerm B1]

    # Trace its data back through inverters and buffers to a flop of the same clock
    set net [[$mux findITerm A1] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set source_master [[$source getMaster] getName]
        if {[string match DFF* $source_master] && [$source findITerm RESETN] ne "NULL"} {
            if {[[$source findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
                dict set predecessor $name [$source getName]
            }
            break
        }
        if {![regexp {^(INV|BUF|HB)} $source_master]} break
        set net [[$source findITerm A] getNet]
    }
}

# Join each synchronizer's stages into one unit, stitched stage after stage
set successor {}
dict for {stage source} $predecessor {
    dict set successor $source $stage
}
foreach flop $async_flops {
    set name [$flop getName]
    if {[dict exists $predecessor $name]} continue
    set stages [list $name]
    while {[dict exists $successor [lindex $stages end]]} {
        lappend stages [dict get $successor [lindex $stages end]]
    }
    foreach stage [lrange $stages 0 end-1] next [lrange $stages 1 end] {
        set stage_output [scan_output_net $block [[$block findInst $stage] findITerm QN]]
        scan_connect [dict get $stage_in $next] $stage_output
    }
    set last [$block findInst [lindex $stages end]]
    lappend units $name
    dict set unit_in $name [dict get $stage_in $name]
    dict set unit_out $name [$last findITerm QN]
    dict set unit_clock $name [scan_tree_net [[$last findITerm CLK] getNet]]
    dict set places $name [scan_center [[$block findInst $name] getBBox]]
    dict set weights $name [llength $stages]
    dict set unit_flops $name $stages
    if {[llength $stages] > 1} {
        puts "Scan stitch: synchronizer [join $stages { -> }]"
    }
}
puts "Scan stitch: [llength $units] units, [llength $async_flops] of the flops with an asynchronous reset"

# Find the hardened blocks, whose chains each take one segment of this level
set blocks {}
if {$block_master ne ""} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $block_master} {
            lappend blocks [$inst getName]
        }
    }
    set blocks [lsort -dictionary $blocks]
    if {[llength $blocks] * $block_chains != $chain_count} {
        error "Scan stitch: [llength $blocks] blocks of $block_chains chains do not make $chain_count chains"
    }
}

# Share the units out: strips by x at a level of its own, else to the nearest block with room
set segments {}
if {[llength $blocks] == 0} {
    set by_x [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [dict get $places $unit] 0]}]]
    set segments [scan_split [lmap pair $by_x {lindex $pair 0}] $weights $chain_count]
} else {
    set total 0
    foreach unit $units {
        incr total [dict get $weights $unit]
    }
    set room [expr {int(ceil(double($total) / [llength $blocks]))}]
    set pairs {}
    foreach name $blocks {
        set inst [$block findInst $name]
        lassign [scan_center [[$inst findITerm scan_in\[0\]] getBBox]] pin_x pin_y
        dict set block_pins $name [list $pin_x $pin_y]
        dict set block_load $name 0
        dict set block_units $name {}
        foreach unit $units {
            lassign [dict get $places $unit] x y
            lappend pairs [list $unit $name [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        }
    }
    set assigned {}
    foreach pair [lsort -integer -index 2 $pairs] {
        lassign $pair unit name
        if {[dict exists $assigned $unit]} continue
        set weight [dict get $weights $unit]
        if {[dict get $block_load $name] + $weight > $room} continue
        dict set assigned $unit $name
        dict incr block_load $name $weight
        dict lappend block_units $name $unit
    }
    foreach unit $units {
        if {[dict exists $assigned $unit]} continue
        set lightest [lindex [lsort -integer -stride 2 -index 1 $block_load] 0]
        dict incr block_load $lightest [dict get $weights $unit]
        dict lappend block_units $lightest $unit
    }
    foreach name $blocks {
        set members [dict get $block_units $name]
        set by_x [lsort -integer -index 1 [lmap unit $members {list $unit [lindex [dict get $places $unit] 0]}]]
        lappend segments {*}[scan_split [lmap pair $by_x {lindex $pair 0}] $weights $block_chains]
    }
}

# Order each segment along its strip, one clock tree after the other
set ordered {}
foreach segment $segments {
    set by_clock {}
    foreach unit [scan_order $segment $places $weights] {
        dict lappend by_clock [dict get $unit_clock $unit] $unit
    }
    lappend ordered [concat {*}[dict values $by_clock]]
}

# Stitch each chain, with a lockup latch wherever the clock tree changes
set latch_master [$db findMaster DLLx1$cell_suffix]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set clock NULL
    set length 0
    set chain_latches 0
    foreach unit [lindex $ordered $chain] {
        set unit_clock_net [dict get $unit_clock $unit]
        if {$clock ne "NULL" && $unit_clock_net ne $clock} {
            lassign [dict get $places $unit] x y
            set net [scan_lockup $block $latch_master scan_lockup_${chain}_$chain_latches $net $clock $x $y]
            incr chain_latches
        }
        scan_connect [dict get $unit_in $unit] $net
        set net [scan_output_net $block [dict get $unit_out $unit]]
        set clock $unit_clock_net
        incr length [dict get $weights $unit]
    }

    # Pass through the block's own chain, behind a latch. The chain ends at the block's scan output,
    # whose port the tester samples with no clock tree of this level between them.
    if {[llength $blocks] > 0} {
        set inst [$block findInst [lindex $blocks [expr {$chain / $block_chains}]]]
        set port [expr {$chain % $block_chains}]
        set block_clock [[$inst findITerm clk] getNet]
        if {$clock eq "NULL"} {
            set clock $block_clock
        }
        lassign [dict get $block_pins [$inst getName]] pin_x pin_y
        lassign [scan_center [$inst getBBox]] centre_x centre_y
        set outside [expr {$pin_y > $centre_y ? $units_per_micron : -$units_per_micron}]
        set net [scan_lockup $block $latch_master scan_lockup_${chain}_$chain_latches $net $clock \
            $pin_x [expr {$pin_y + $outside}]]
        incr chain_latches
        scan_connect [$inst findITerm scan_in\[$port\]] $net
        set net [scan_output_net $block [$inst findITerm scan_out\[$port\]]]
    }

    # Drive the scan output port from the chain's end
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    if {$old ne $net} {
        $port disconnect
        scan_drop_dangling $old
        $port connect $net
    }
    incr latches $chain_latches
    puts "Scan stitch: chain $chain has $length flops of this level and $chain_latches lockup latches"
}

# Connect the supplies of the new cells
global_connect
puts "Scan stitch: $chain_count chains, $latches lockup latches"

# Record each chain's units in order, for a later reorder on the clock tree
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $record [list $chain [lmap unit [lindex $ordered $chain] {dict get $unit_flops $unit}]]
}
close $record
