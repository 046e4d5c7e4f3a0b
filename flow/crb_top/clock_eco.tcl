# Clock driver ECO of the routed top

set limit $::env(ECO_SLEW_PS)
set ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set rounds 4

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)

# List the clock pins above the bound, with their slew
proc pins_over {limit} {
    set over {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    return $over
}

proc worst_slew {} {
    set worst 0
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Find the cell that drives a pin's net
proc driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_full_name [get_cells -of_objects $driver]]
    }
    error "Clock ECO: no cell drives $pin_name"
}

# Step a buffer up the ladder, keeping its threshold voltage
proc next_size {master} {
    global ladder
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        error "Clock ECO: $master is not a buffer of the ladder"
    }
    set index [lsearch -exact $ladder $size]
    if {$index < 0 || $index == [llength $ladder] - 1} {
        error "Clock ECO: $master has no larger size on the ladder"
    }
    return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
}

set before [worst_slew]
puts [format "Clock ECO: worst clock pin %.1f ps at the slow corner, bound %.1f ps" $before $limit]

# Upsize the drivers, one size a round, until no clock pin lies above the bound
set resized [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    set over [pins_over $limit]
    if {[llength $over] == 0} break
    set drivers [dict create]
    foreach entry $over {
        lassign $entry name slew
        puts [format "Clock ECO: round %d: %s at %.1f ps" $round $name $slew]
        dict set drivers [driver_of $name] 1
    }
    foreach driver [dict keys $drivers] {
        set inst [$block findInst $driver]
        set old [[$inst getMaster] getName]
        set new [next_size $old]
        if {![dict exists $resized $driver]} {
            dict set resized $driver $old
        }
        replace_cell $driver [lindex [get_lib_cells */$new] 0]
        puts "Clock ECO: round $round: $driver $old -> $new"
    }
}
set over [pins_over $limit]
if {[llength $over] > 0} {
    error "Clock ECO: [llength $over] clock pins still above $limit ps after $rounds rounds"
}
set after [worst_slew]
puts [format "Clock ECO: worst clock pin %.1f ps at the slow corner after %d resized buffers" \
    $after [dict size $resized]]

# Take away the fillers within 5 um of each resized buffer in its row, so that it can keep its place
set fillers {}
set filler_masters [dict create]
foreach driver [dict keys $resized] {
    set box [[$block findInst $driver] getBBox]
    set reach [expr {5 * $units}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set other [$inst getBBox]
        if {[$other yMin] != [$box yMin]} continue
        if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
        dict set filler_masters [[$inst getMaster] getName] 1
        lappend fillers $inst
    }
}
foreach inst $fillers {
    odb::dbInst_destroy $inst
}
puts "Clock ECO: [llength $fillers] filler cells taken away beside the resized buffers"

# Legalize the resized buffers with every other cell locked
set places [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $resized $name]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        dict set statuses $name $status
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict get $places $name] ne $place} {
        if {![dict exists $resized $name]} {
            error "Clock ECO: legalization changed $name, which is not a resized buffer"
        }
        lappend moved $name
    }
}
dict for {name old} $resized {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "Clock ECO: %s %s -> %s at (%.3f, %.3f)" $name $old [[$inst getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# Fill the gaps again with the same filler masters
if {[llength $fillers] > 0} {
    filler_placement -prefix ECO_FILLER_ [lsort [dict keys $filler_masters]]
}

# Take up the wiring of every net on a resized buffer, for the ECO router
set names {}
foreach driver [dict keys $resized] {
    foreach iterm [[$block findInst $driver] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $names [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
        puts "Clock ECO: net [$net getName] to route again"
    }
}

# Drop the routing obstructions, as the flow does ahead of its final DEF
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

set channel [open $::env(ECO_NETS) w]
puts -nonewline $channel [join $names \n]
close $channel
if {[llength $names] == 0} {
    puts "Clock ECO: no clock pin above $limit ps, nothing changed"
    exit 0
}
write_def $::env(ECO_PATCHED_DEF)

# List the dont_touch cells and nets, which the DEF does not carry
set channel [open $::env(ECO_KEEP) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $channel "cell [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "net [$net getName]"
    }
}
close $channel
puts "Clock ECO: [dict size $resized] buffers resized, [llength $names] nets to route"
