# Slice pins

source $::env(FLOORPLAN_PLAN)

# Put every port on the spine edge, one stretch per interface, buses in bit order
foreach {group span pins} $pin_groups {
    lassign $span low high
    set_io_pin_constraint -pin_names $pins -region bottom:$low-$high
    set_io_pin_constraint -pin_names $pins -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
