# Worst setup path of each unit

set corner_libs $::env(UNIT_LIBS)
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $::env(UNIT_DB)
if {[info exists ::env(UNIT_CLOCK_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(UNIT_SDC)
if {[info exists ::env(UNIT_CLOCK_TREE)]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(UNIT_SPEF)]} {
    read_spef $::env(UNIT_SPEF)
} else {
    estimate_parasitics -placement
}

# Name a unit by the first two levels of an endpoint's instance name
proc unit_of {pin_name} {
    set instance [join [lrange [split $pin_name /] 0 end-1] /]
    if {$instance eq ""} {
        return "(ports)"
    }
    set levels [split $instance .]
    if {[llength $levels] <= 1} {
        return "(own registers)"
    }
    if {[llength $levels] == 2} {
        return [lindex $levels 0]
    }
    return [join [lrange $levels 0 1] .]
}

# Take the worst path to every endpoint, most critical first
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
puts "unit paths: [llength $paths] endpoints timed"
set seen {}
set rows {}
foreach path $paths {
    set end_pin [get_full_name [get_property $path endpoint]]
    set unit [unit_of $end_pin]
    if {[dict exists $seen $unit]} {
        dict incr seen $unit
        continue
    }
    dict set seen $unit 1
    set stages 0
    set start_pin ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$start_pin eq ""} {
            set start_pin [get_full_name $pin]
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr stages
        }
    }
    lappend rows [list $unit [get_property $path slack] $stages $start_pin $end_pin]
}

# Write the table
set channel [open $::env(UNIT_OUT) w]
puts $channel [format "%-36s %9s %6s %9s  %s" unit "slack_ps" stages endpoints "worst path"]
foreach row $rows {
    lassign $row unit slack stages start_pin end_pin
    puts $channel [format "%-36s %9.1f %6d %9d  %s -> %s" $unit $slack $stages [dict get $seen $unit] $start_pin $end_pin]
}
close $channel
puts "unit paths: [llength $rows] units written to $::env(UNIT_OUT)"
