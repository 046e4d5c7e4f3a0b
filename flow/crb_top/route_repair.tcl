# Top hold repair on the routes

# Time the routed top with its extracted parasitics, as the final report does. The repair after
# global routing, timed with the placement's wire estimates, leaves a few lane inputs short of hold
# on the routes; timed with the global routes' estimates it padded every lane input instead.
set block [ord::get_db_block]
set margin $::env(ROUTE_HOLD_MARGIN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Read the constraints again, so that the port budgets count from the routed tree's mean arrival
# rather than from the register that stood at the mean when the tree was built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "Route repair: worst hold slack [format %.1f $worst] ps on the routes, margin $margin ps"
if {$worst >= $margin} {
    return
}

# Pad the misses, letting only the new buffers move in legalization
set old_cells {}
set locked {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take up the wires of every net that a new buffer touches, and route them again
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "Route repair: routing [dict size $nets] nets of the new buffers again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt -droute_end_iter 30 -verbose 1
