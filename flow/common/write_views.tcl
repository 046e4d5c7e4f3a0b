# Abstract and timing view of a partition, one corner a session

set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set out $::env(VIEW_OUT)
file mkdir $out

# Read the corner's libraries and the design
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Time a design with a built tree on its propagated clocks, with port budgets from the tree's mean arrival
if {[info exists ::env(VIEW_CLOCK_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_CLOCK_TREE)]} {
    set_propagated_clock [all_clocks]
}

# Take the routed design's extracted parasitics, else estimate them from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# Write the timing view, and the abstract once
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
