# Top clock trunk and column taps

# Take the spare flops off the clock for the tree
set spare_clock_step take
source $::env(PROJECT_ROOT)/flow/common/spare_clocks.tcl

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set clock_buffer [$db findMaster BUFx16f_ASAP7_75t_L]

# Estimate clock wires as M5, not by the platform's average of all layers
set_wire_rc -clock -layer M5

# Find the column centres from the north row and the spine's middle line
set slice_width [expr {[[$db findMaster crb_slice] getWidth] / double($units)}]
set columns {}
foreach {name x y orient} $slice_places {
    if {$orient eq "R0"} {
        lappend columns [list $name [expr {$x + $slice_width / 2}]]
    }
}
set columns [lsort -real -index 1 $columns]
set column_x [lmap column $columns {lindex $column 1}]
if {[llength $column_x] != 4} {
    utl::error FLW 11 "Expected four slice columns, found [llength $column_x]"
}
lassign $spine_box spine_x0 spine_y0 spine_x1 spine_y1
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]

# Place one clock buffer, drive it from a net and return its output net. The net takes the
# buffer's name with _out, since a netlist cannot give a cell and a net one name.
proc clock_buffer {name x y input_net {master ""}} {
    upvar block block units units clock_buffer clock_buffer
    if {$master eq ""} {
        set master $clock_buffer
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Free the clock mux for the tree, which moves its clk pin to a tap; it is kept again after the tree
set clock_mux_cells [get_cells {u_reg_clk_mux.u_select u_reg_clk_mux.u_select_inv}]
unset_dont_touch $clock_mux_cells

# Take every sink off the clock port's net
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
puts "Clock tree: [llength $sinks] sinks taken off [$clock_net getName]"

# Run the trunk from the west pin to the spine's centre. It runs in the north half of the spine, its
# repeaters midway between the nodes of the H-tree's west half, and its last repeater stands right
# above the centre. Wires of the H-tree's west half would otherwise give way to it and come out
# later than the east half's.
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set branch_west [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set branch_east [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set hop [expr {($branch_east - $centre_x) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set start_x [expr {$spine_x0 + 2}]
set trunk_y [expr {$spine_y + ($spine_y1 - $spine_y) / 2}]
set trunk_x {}
for {set x [expr {$centre_x - $hop / 2}]} {$x > $start_x + $hop / 2} {set x [expr {$x - $hop}]} {
    set trunk_x [linsert $trunk_x 0 $x]
}
set net $clock_net
set step 0
foreach x [concat $start_x $trunk_x $centre_x] {
    set net [clock_buffer clock_trunk_$step $x $trunk_y $net]
    incr step
}
set trunk_end $net

# Build the two levels of the H-tree: centre to branch through one repeater, branch to tap. Each
# half starts from a centre buffer of its own, so that neither half's wire passes the other's pin.
# The west half's wires pass the register port's mux tap and denser logic and carry about a third
# more capacitance once extracted, and with equal cells its taps came out 8 to 10 ps late. Its
# repeater and branch are BUFx12f, whose own delay is shorter, and the east half's are BUFx24, whose
# own delay is longer: BUFx24 in the west put its taps 17 ps behind the east's at the slow corner.
set tap_nets {}
set west_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set east_buffer [$db findMaster BUFx24_ASAP7_75t_L]
foreach side {west east} branch_x [list $branch_west $branch_east] pair {{0 1} {2 3}} \
        master [list $west_buffer $east_buffer] offset {-1.5 1.5} {
    set centre_net [clock_buffer clock_centre_$side [expr {$centre_x + $offset}] $spine_y $trunk_end]
    set repeat_x [expr {($centre_x + $branch_x) / 2}]
    set net [clock_buffer clock_repeat_$side $repeat_x $spine_y $centre_net $master]
    set branch_net [clock_buffer clock_branch_$side $branch_x $spine_y $net $master]
    if {$side eq "west"} {
        # A BUFx12f: a BUFx4 left 65 ps of slew at the mux's clk pin at the slow corner, over the
        # clock slew target of the constraints.
        set mux_feed [clock_buffer clock_register_tap $branch_x $trunk_y $branch_net \
            [$db findMaster BUFx12f_ASAP7_75t_L]]
    }
    foreach column $pair {
        lappend tap_nets [clock_buffer clock_tap_$column [lindex $column_x $column] $spine_y $branch_net]
    }
}

# Hang the test clock mux on a tap of its own, a small buffer fed from the west branch of the
# H-tree and placed on the trunk's line, so that the west branch carries little more than the east
# one and the wire to the mux runs clear of the H-tree. Its tree is shallower than a column's, so in
# scan shift the register port's flops come close to the mean arrival of the others, and the repair
# in shift mode pads what is left.
set register_clock_net [[$block findBTerm reg_clk] getNet]
while {[llength [$register_clock_net getITerms]] == 1} {
    set load [[lindex [$register_clock_net getITerms] 0] getInst]
    if {![string match BUF* [[$load getMaster] getName]]} break
    set register_clock_net [[$load findITerm Y] getNet]
}
set mux_sinks 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[lsearch -exact [lmap pin [$inst getITerms] {$pin getNet}] $register_clock_net] >= 0} {
        $iterm connect $mux_feed
        incr mux_sinks
    }
}
puts "Clock tree: $mux_sinks clock mux inputs on [$mux_feed getName]"

# Hang each other sink on the tap of its column
set column_sinks {0 0 1 0 2 0 3 0}
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set column 0
    for {set index 1} {$index < 4} {incr index} {
        if {abs($x - [lindex $column_x $index]) < abs($x - [lindex $column_x $column])} {
            set column $index
        }
    }
    $iterm connect [lindex $tap_nets $column]
    dict incr column_sinks $column
}
dict for {column count} $column_sinks {
    puts "Clock tree: tap $column at [format %.1f [lindex $column_x $column]] um drives $count sinks"
}

# Keep the trunk and the H-tree as built through the later repairs
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|centre|repeat|branch|tap|register_tap)} [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
detailed_placement
set_dont_touch [get_cells $trunk_cells]
puts "Clock tree: [llength $trunk_cells] trunk and H-tree buffers"

# Route the H-tree at twice the width and spacing, to cut the coupling that the west half picks up
create_ndr -name clock_h_tree -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach net [$block getNets] {
    if {[regexp {^clock_(centre|repeat|branch)} [$net getName]]} {
        assign_ndr -ndr clock_h_tree -net [$net getName]
    }
}

# Find the register port's clock behind the test clock mux, which needs a tree of its own
set tree_nets [lmap net $tap_nets {$net getName}]
foreach iterm [$mux_feed getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [lsearch -exact $tree_nets [[$pin getNet] getName]] < 0} {
            lappend tree_nets [[$pin getNet] getName]
        }
    }
}

# Build the trees below the taps only. The flow's tree step reads CTS_ARGS after this script, so the
# tap nets are handed to it here. The skew bound keeps the tree builder from spending skew on data
# paths, which would spread the lane port registers.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 15]
puts "Clock tree: trees below [join $tree_nets {, }]"
