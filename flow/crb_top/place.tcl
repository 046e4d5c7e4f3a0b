# Top scan chains and placed reports

# Move each lane input register beside its input station in the spine. Placed by the pins, at the
# north end of a channel between two slices, its clock came through the channel later than any
# other register's, and each lane input took several hold buffers. In the spine it shares the
# station's clock leaf, and the lane's wire from the north pin runs ahead of it.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {g_lane*.u_input_register.*} $name]} continue
    set station [$block findInst [string map {u_input_register u_input_station} $name]]
    if {$station eq "NULL"} {
        utl::error FLW 12 "No input station for $name"
    }
    lassign [$station getLocation] x y
    $inst setLocation $x $y
    incr moved
}
puts "Lane input registers: $moved moved beside their stations"

# Stitch the chains by place, through the slices' own chains
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl


set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Buffer each scan output and the register port clock at its pin, which the flow's port buffering
# leaves out: the scan outputs were stitched after it, and it skips clock inputs
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_out*} $name] && $name ne "reg_clk"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$core xMin] / double($units) + 1}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
    regsub -all {[^A-Za-z0-9]+} $name _ base
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name port_buffer_$base -net_name port_net_$base
}

# Give the slices' test_mode pins a buffer of their own beside the pin, so that the port's net keeps
# only the loads near the west edge: the clock mux and the reset release
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
insert_buffer -load_pins [get_pins u_slice_*/test_mode] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {[$core xMin] / double($units) + 1}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]] \
    -buffer_name test_mode_slices -net_name test_mode_slices

# Keep the scan muxes, the reset releases, the scan enable inverter, test_mode and the nets from
# the muxes and releases to their flops as the scan scripts built them. Pin swaps and buffers there
# would move the scan data and resets off the paths that the chain tracer follows; hold buffers go
# ahead of the muxes instead.
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {(_scan_mux|^scan_reset_bypass_\d+|^scan_en_inverter)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match *_scan_d [$net getName]] || [string match *_test_released [$net getName]]} {
        $net setDoNotTouch 1
        incr kept
    }
}
[[$block findBTerm test_mode] getNet] setDoNotTouch 1
puts "Scan stitch: $kept scan cells and nets kept as built"

# Read the constraints again, for the exceptions on the new lockup latches
read_sdc $::env(LEVEL_SDC)

# Place the spare groups within 25 um of every standard cell of the spine and the lane stations, and
# one beside the register core and the MBIST controller. The script aims 3 um inside the reach, for
# the moves of legalization and the buffers added later. The west strip beside the slices is narrower
# than a group, so its port buffers are left out. A station cell that global placement leaves over a
# slice is held to the reach at each of the slice's edges within 10 um of the nearest: one such cell,
# 21.1 um from the west edge and 21.7 um from the south one, was taken at the west edge and
# legalized at the south one, 27.7 um from any group.
source $::env(FLOORPLAN_PLAN)
set spare_cover $spine_box
set spare_cover_patterns {g_lane*.u_input_station.* g_lane*.u_output_station.*}
set spare_grid {}
set spare_reach 22.0
set spare_halo 1.0
set spare_edge_tie 10.0
set spare_targets {{u_reg_core.* u_mbist_ctrl.*}}
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl

# Place each revision pair side by side at the load of its bit
for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_revision\.g_bit\\?\[(\d)\\?\]\.} [$inst getName] -> pair_bit] && $pair_bit == $bit} {
            lappend pair [$inst getName]
        }
    }
    if {[llength $pair] != 2} {
        utl::error FLW 44 "Revision bit $bit has [llength $pair] cells, not a pair"
    }
    set load {}
    set width 0
    foreach name $pair {
        set inst [$block findInst $name]
        incr width [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach sink [$net getITerms] {
                if {[$sink getInst] ne $inst} {
                    set load [$sink getInst]
                }
            }
        }
    }
    if {$load eq ""} {
        utl::error FLW 45 "Revision bit $bit drives nothing"
    }
    lassign [$load getLocation] load_x load_y
    lassign [free_spot $load_x $load_y $width] row x y
    foreach name [lsort $pair] {
        set inst [$block findInst $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    lappend ::spare_obstacles [list [expr {$x - $width}] $y $x [expr {$y + [[$row getSite] getHeight]}]]
    puts [format "Revision bit %d: %s at %.2f %.2f, beside %s" $bit [join [lsort $pair] " and "] \
        [expr {($x - $width) / double($units)}] [expr {$y / double($units)}] [$load getName]]
}

# Report the placement and keep it as DEF and netlist
source $::env(PROJECT_ROOT)/flow/common/placed_reports.tcl
