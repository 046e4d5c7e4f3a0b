# Slice placement

source $::env(FLOORPLAN_PLAN)

# Two rows of four: the north row upright with its ports facing south, the south row mirrored
set block [ord::get_db_block]
foreach {name x y orient} $slice_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "crb_slice"} {
        utl::error FLW 2 "No slice named $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
