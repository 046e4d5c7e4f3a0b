# Top pins

source $::env(FLOORPLAN_PLAN)

# Lanes enter above their column and leave below it; register, clock and test pins on the west edge
foreach {group edge span pins} $pin_groups {
    lassign $span low high
    set_io_pin_constraint -pin_names $pins -region $edge:$low-$high
    set_io_pin_constraint -pin_names $pins -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
