# Top repair on the routes

# Time the routed top with its extracted parasitics, as the final report does. The repair after
# global routing, timed with the placement's wire estimates, leaves a few lane inputs short of hold
# on the routes; timed with the global routes' estimates it padded every lane input instead.
set block [ord::get_db_block]
set margin $::env(ROUTE_HOLD_MARGIN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Time with the extracted wires by way of a SPEF file. The router keeps an extraction apart from
# timing until a SPEF brings it in, so without this step the repair timed the routes with no wires.
set route_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $route_spef
read_spef $route_spef

# Read the constraints again, so that the port budgets count from the routed tree's mean arrival
# rather than from the register that stood at the mean when the tree was built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "Route repair: worst setup slack [format %.1f $setup_worst] ps, worst hold slack [format %.1f $worst] ps on the routes, margin $margin ps"
if {$worst >= $margin && $setup_worst >= 0} {
    return
}

# Note each cell's master and nets, so that every net whose cells change is routed again
set old_cells {}
set old_nets {}
set locked {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict lappend old_nets [$inst getName] [$net getName]
        }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
global_route -start_incremental

# Win back setup on the routes without moving cells: the repairs after the tree and after global
# routing, timed with estimates, padded some register-port reads for hold by four buffers where the
# extracted routes need none, and those reads then miss setup by some 30 ps. Buffers taken out here
# are those whose removal the setup repair finds worth it; hold is repaired after it.
if {$setup_worst < 0} {
    repair_timing -setup -setup_margin 0 -sequence "unbuffer size swap vt_swap" -verbose
}

# Pad the hold misses, letting only the new buffers move in legalization
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $margin} {
    repair_timing -hold -hold_margin $margin -verbose
}
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# Take up the wires of every net that a new, removed or changed cell touches, and route them again
set nets {}
set seen_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen_cells $name 1
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net_names} $old_nets {
    if {[dict exists $seen_cells $name]} continue
    foreach net_name $net_names {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set nets $net_name $net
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
puts "Route repair: routing [dict size $nets] nets of the changed cells again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt -droute_end_iter 30 -verbose 1
