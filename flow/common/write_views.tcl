# Abstract and timing view of a placed partition, one corner a session

set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set out $::env(VIEW_OUT)
file mkdir $out

# Read the corner's libraries and the placed design
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the abstract once
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
