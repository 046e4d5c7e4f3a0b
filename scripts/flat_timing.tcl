# Flat timing of the top with its slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set report $out/${mode}_$corner.rpt
puts "Flat timing of crb_top in $mode at the $corner corner"

# Time as the sign-off does, the inputs of each gate one by one
source $::env(TIMING_READING)

# Read the corner's cells and both final netlists, and link the top through the slice netlist
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design crb_top
set slices [lsort -dictionary [lmap cell [get_cells u_slice_*] {get_full_name $cell}]]
puts "Linked crb_top with [llength $slices] slices read flat"

# Annotate each level with the parasitics that the sign-off extracted from it, each slice at its instance
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}
puts "Read the parasitics of the top and of each slice"

# Read the mode's constraints with the trees built, the ports timed from the top's own reference
source $::env(FLAT_REFERENCE)
set ::clock_tree_built 1
read_sdc constraints/crb_top.$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst paths of both checks
set misses 0
set channel [open $report w]
foreach {check delay} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set line [format "%-5s %-5s %-4s worst %8.1f ps  total %10.1f ps" $check $mode $corner $slack $tns]
    puts $line
    puts $channel $line
    if {$slack < 0} {
        incr misses
    }
}
close $channel
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    -fields {slew capacitance fanout} >> $report
puts "Worst paths in $report"

# Compare the slice's own worst register paths with the same paths in each slice read flat
set limit $::env(FLAT_AGREEMENT_PS)
set compared 0
set widest 0
set widest_line ""
set channel [open $::env(SLICE_PATHS)]
while {[gets $channel line] >= 0} {
    lassign $line check start_name end_name alone
    set start [string map {[ \\[ ] \\]} $start_name]
    set end [string map {[ \\[ ] \\]} $end_name]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach slice $slices {
        set paths [find_timing_paths -path_delay $delay -from [get_cells $slice/$start] -to [get_pins $slice/$end]]
        if {[llength $paths] == 0} {
            puts "MISS: no $check path from $slice/$start to $slice/$end read flat"
            incr misses
            continue
        }
        set flat [get_property [lindex $paths 0] slack]
        set difference [expr {abs($flat - $alone)}]
        incr compared
        if {$difference >= $widest} {
            set widest $difference
            set widest_line [format "%s %s/%s -> %s: alone %.1f ps, flat %.1f ps" $check $slice $start_name $end_name $alone $flat]
        }
    }
}
close $channel
set line [format "slice paths: %d compared, the widest difference %.1f ps (limit %s ps), %s" \
    $compared $widest $limit $widest_line]
puts $line
set report_channel [open $report a]
puts $report_channel $line
close $report_channel
if {$compared == 0} {
    puts "MISS: no slice path was compared"
    incr misses
} elseif {$widest > $limit} {
    puts "MISS: the slice's own timing and flat timing differ by more than $limit ps"
    incr misses
}

# Give the verdict
if {$misses > 0} {
    puts "MISS: $misses checks fail in $mode at the $corner corner"
    exit 1
}
puts "PASS: setup and hold met in $mode at the $corner corner, slice paths within $limit ps"
