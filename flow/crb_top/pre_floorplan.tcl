# Top floorplan preparation

source $::env(PROJECT_ROOT)/flow/common/dont_use.tcl

# Keep the sixteen revision cells. The floorplan removes the open cell of each pair as dead logic
# and its tie repair replaces the driving one, which would leave no pair for a metal change.
set block [ord::get_db_block]
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match {u_revision.*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_cells
    }
}
if {$revision_cells != 16} {
    utl::error FLW 30 "Expected 16 revision cells, found $revision_cells"
}
puts "Revision cells: $revision_cells kept"
