# Slice floorplan additions

source $::env(FLOORPLAN_PLAN)

# Keep the reserved M6 bands free across the whole slice for the top's wires
set block [ord::get_db_block]
set tech_m6 [[ord::get_db_tech] findLayer M6]
set units [$block getDbUnitsPerMicron]
lassign $die_box die_x0 die_y0 die_x1 die_y1
foreach band $m6_bands {
    lassign $band low high
    odb::dbObstruction_create $block $tech_m6 \
        [expr {round($die_x0 * $units)}] [expr {round($low * $units)}] \
        [expr {round($die_x1 * $units)}] [expr {round($high * $units)}]
}
puts "Reserved [llength $m6_bands] M6 bands for the top"

# Swap the flops for their scan twins before the macros and the grid go in
source $::env(PROJECT_ROOT)/flow/scan_swap.tcl
