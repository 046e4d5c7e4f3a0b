# Top clock report

set corner $::env(CLOCK_CORNER)
set tap_skew_limit $::env(TAP_SKEW_LIMIT)
set spread_limit $::env(PORT_SPREAD_LIMIT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set misses 0
puts "Clock report of crb_top at the $corner corner, constraints $::env(CLOCK_SDC)"

# Load the design at one corner, with the tree propagated
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
    puts "Reading parasitics from $::env(CLOCK_SPEF)"
    read_spef $::env(CLOCK_SPEF)
} else {
    puts "No parasitics given: estimating them from the placement"
    estimate_parasitics -placement
}

# Report one line and count it as a miss where it is over its limit
proc report_line {kind name value limit} {
    global misses
    set verdict ok
    if {$limit ne "" && $value > $limit} {
        set verdict MISS
        incr misses
    }
    puts [format "%-6s %-34s %8.1f ps  limit %-6s %s" $kind $name $value $limit $verdict]
}

# Time a pin's rising clock edge: earliest, latest and their middle
proc clock_arrival {name} {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    list $early $late [expr {($early + $late) / 2}]
}

# Measure the insertion delay at the column taps, and their skew where the H-tree delivers the clock
# to them. Each tap's own delay follows the tree that the tree builder hung below it.
set tap_late {}
set tap_early {}
foreach tap [lsort -dictionary [lmap cell [get_cells clock_tap_*] {get_full_name $cell}]] {
    lassign [clock_arrival $tap/A] early late
    lappend tap_early $early
    lappend tap_late $late
    report_line tap $tap/A $late ""
    report_line tap $tap/Y [lindex [clock_arrival $tap/Y] 1] ""
}
if {[llength $tap_late] != 4} {
    puts "FAIL: expected four column taps, found [llength $tap_late]"
    exit 1
}
set skew [expr {max([tcl::mathfunc::max {*}$tap_late] - [tcl::mathfunc::min {*}$tap_late],
                    [tcl::mathfunc::max {*}$tap_early] - [tcl::mathfunc::min {*}$tap_early])}]
report_line skew "between the four taps" $skew $tap_skew_limit

# Measure the insertion delay at each slice clock pin
foreach slice [lsort -dictionary [lmap cell [get_cells u_slice_*] {get_full_name $cell}]] {
    report_line slice $slice/clk [lindex [clock_arrival $slice/clk] 1] ""
}

# Find the registers behind the lane inputs and ahead of the lane outputs
set port_registers {}
foreach cell [get_fanout -from [get_ports lane_in_*] -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports lane_out_*] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}

# Measure their spread around the mean arrival, as the sign-off takes it
set arrivals {}
foreach name [dict keys $port_registers] {
    if {$name eq "" || [get_property [get_cells $name] is_macro] || [llength [get_pins -quiet $name/CLK]] == 0} continue
    dict set arrivals $name [lindex [clock_arrival $name/CLK] 2]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set spread 0
set farthest ""
dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) > $spread} {
        set spread [expr {abs($arrival - $mean)}]
        set farthest $name
    }
}
puts [format "Lane port registers: %d, mean arrival %.1f ps, farthest %s" [dict size $arrivals] $mean $farthest]
report_line spread "lane port registers" $spread $spread_limit

# Read the slew at every pin of the clock network
set worst 0
set worst_pin ""
set over 0
set count 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
        incr over
        if {$over <= 10} {
            puts [format "slow   %-34s %8.1f ps" [get_full_name $pin] $slew]
        }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts "Clock network: $count pins, $over over $slew_limit ps, the worst at $worst_pin"
report_line slew "worst clock pin" $worst $slew_limit

# Give the verdict
if {$misses > 0} {
    puts "FAIL: $misses limits missed at the $corner corner"
    exit 1
}
puts "PASS: every limit met at the $corner corner"
