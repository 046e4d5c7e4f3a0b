# Reports after global placement

set reports $::env(LEVEL_BUILD)/placed
file mkdir $reports
set block [ord::get_db_block]

# Time the placement: setup at the slow corner, hold at the fast one
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/setup.rpt
report_tns -digits 1 >> $reports/setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $reports/setup.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -min -digits 1 >> $reports/hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/hold.rpt

# List what the constraints leave untimed
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
    > $reports/unconstrained.rpt

# Count the cells of each threshold voltage
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
set channel [open $reports/cells.rpt w]
dict for {flavour count} $flavours {
    puts $channel "$flavour $count"
}
close $channel

# Check the macros: placed, fixed, inside the core and clear of each other
set core [$block getCoreArea]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend macro_faults "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel [open $reports/macros.rpt w]
puts $channel "macros [expr {[llength $boxes] / 2}]"
foreach fault $macro_faults {
    puts $channel "fault $fault"
}
close $channel

# Check that every supply pin is on its net and the grid of each net is in one piece
set channel [open $reports/supply.rpt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts $channel "fault [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
}
close $channel
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt} message]} {
        set channel [open $reports/supply.rpt a]
        puts $channel "fault $net: $message"
        close $channel
    }
}

# Keep the placement as DEF for the open tools and the sign-off, and its netlist for the proof
write_def $reports/placed.def
write_verilog $reports/placed.v
