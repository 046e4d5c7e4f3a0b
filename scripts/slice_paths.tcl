# Worst register-to-register paths of the slice alone, for the comparison with flat timing

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set count $::env(SLICE_PATH_COUNT)
set out $::env(SLICE_PATHS_OUT)
puts "Slice paths of crb_slice alone in $mode at the $corner corner"

source $::env(TIMING_READING)
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
link_design crb_slice
read_spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/crb_slice.$mode.sdc
set_propagated_clock [all_clocks]

# Take the worst paths whose start and end are both registers of the slice: the launching register,
# the pin that captures, and the slack
set channel [open $out w]
set taken 0
foreach {check delay} {setup max hold min} {
    set found 0
    foreach path [find_timing_paths -path_delay $delay -from [all_registers] -to [all_registers -data_pins] \
            -group_path_count [expr {$count * 5}] -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property $start is_port] || [get_property $end is_port]} continue
        set slack [get_property $path slack]
        puts $channel [list $check [get_full_name [get_cells -of_objects $start]] [get_full_name $end] $slack]
        incr found
        if {$found == $count} break
    }
    puts "$check: $found register paths taken"
    if {$found == 0} {
        puts "MISS: no $check path between the slice's registers was found"
        exit 1
    }
    incr taken $found
}
close $channel
puts "Wrote $taken paths to $out"
