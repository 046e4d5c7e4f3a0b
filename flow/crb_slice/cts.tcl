# Slice clock tree completion

set block [ord::get_db_block]

# Collect the leaf buffers of the tree with their places
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[dict exists $leaves [$leaf getName]]} continue
    set box [$leaf getBBox]
    dict set leaves [$leaf getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $leaf]
}

# Give each register file a buffer of its own beside the leaf buffer nearest to it, on the same
# parent net, so that it is clocked with the flops around it. Its two clock pins would slow the
# edges of every flop on a shared leaf past the 60 ps that the sign-off allows at typical. The two
# pins take 25 fF each: a BUFx12 left 66 to 68 ps at its output at the slow corner, over the clock
# slew target of the constraints, so the buffer is a BUFx16f.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set register_files {}
foreach entry $::register_file_clocks {
    lassign $entry inst_name pin
    dict lappend register_files $inst_name $pin
}
dict for {inst_name pins} $register_files {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    dict for {name place} $leaves {
        lassign $place x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $place
            set nearest_distance $distance
        }
    }
    lassign $nearest x y leaf
    set parent [[$leaf findITerm A] getNet]
    set name [string map {. _} $inst_name]_clock
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_buffer]
    puts "Clocked $inst_name ([join $pins {, }]) by ${name}_buffer on [$parent getName],\
        [format %.1f [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]] um from its pins"
}
global_connect

# Order each chain by clock leaf, so that few shift steps cross from one leaf to another
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
