# Clock tree report of a routed level

set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]

# Read one corner's libraries, the routed design and its extracted parasitics
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLOCK_SPEF)

# Hold every pin of the tree to the constraints' clock slew target, given in CLOCK_SLEW_LIMIT (ps)
# from the same constraints, and to the Liberty's limits. A tighter CLOCK_SLEW_LIMIT is how the
# report is shown to fail.
set limit $::env(CLOCK_SLEW_LIMIT)
if {![string is double -strict $limit]} {
    puts "Clock tree: no clock slew target was given"
    exit 1
}
set_max_transition $limit -clock_path [all_clocks]

# Walk the tree from the clock port through its buffers and inverters
set block [ord::get_db_block]
set nets [list [[$block findBTerm $clock_port] getNet]]
set tree_nets {}
set tree_pins {}
set sinks {}
set macro_pins {}
set driver_pins {}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name_base [$inst getName]
        set name $name_base/[[$iterm getMTerm] getName]
        lappend tree_pins $name
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend driver_pins $name_base/[[$output getMTerm] getName]
                }
            }
        } else {
            lappend sinks $name
            if {[[$inst getMaster] isBlock]} {
                lappend macro_pins $name
            }
        }
    }
}
puts "Clock tree: [llength $tree_nets] nets, [llength $tree_pins] pins, [llength $sinks] sinks"

# Measure slew at every pin of the tree, inputs and buffer outputs, and the insertion delay at every sink
set channel [open $out w]
puts $channel "corner $corner, constraints $::env(CLOCK_SDC)"
puts $channel [format "%-70s %8s %8s" pin "slew ps" "delay ps"]
set worst_slew 0
set worst_pin ""
set delays {}
set register_delays {}
set spare_delays {}
foreach name $tree_pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    if {$name in $sinks} {
        set delay [get_property $pin arrival_max_rise]
        lappend delays $delay
        if {[string match spare_g*_dff_*/CLK $name]} {
            lappend spare_delays $delay
        } elseif {$name ni $macro_pins} {
            lappend register_delays $delay
        }
        puts $channel [format "%-70s %8.1f %8.1f" $name $slew $delay]
    } else {
        puts $channel [format "%-70s %8.1f %8s" $name $slew ""]
    }
}
foreach name $driver_pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    puts $channel [format "%-70s %8.1f %8s" $name $slew ""]
}
set earliest [tcl::mathfunc::min {*}$delays]
set latest [tcl::mathfunc::max {*}$delays]
set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
set register_skew [expr {[tcl::mathfunc::max {*}$register_delays] - [tcl::mathfunc::min {*}$register_delays]}]

# Count the tree's pins over a limit, the Liberty's and the constraints' and the one above
set violations 0
foreach net_name $tree_nets {
    with_output_to_variable text [list report_check_types -max_slew -max_count 1000 -net [get_nets $net_name]]
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            incr violations
            if {$violations <= 10} {
                puts "Clock tree $corner: over the limit: [string trim $line]"
            }
        }
    }
}

# Write the summary at the end of the report and on the console
set summary [list \
    [format "insertion delay %.1f to %.1f ps, mean %.1f ps, at %d sinks" $earliest $latest $mean [llength $delays]] \
    [format "skew %.1f ps at all sinks, %.1f ps at the registers" [expr {$latest - $earliest}] $register_skew] \
    [expr {[llength $spare_delays] ? [format "spare flops %d, clocked at %.1f to %.1f ps, not in the skew" \
        [llength $spare_delays] [tcl::mathfunc::min {*}$spare_delays] [tcl::mathfunc::max {*}$spare_delays]] : "no spare flops"}] \
    [format "worst slew %.1f ps at %s" $worst_slew $worst_pin] \
    "slew limit $limit ps and those of the Liberty" \
    "pins over the limit $violations"]
foreach line $summary {
    puts $channel $line
    puts "Clock tree $corner: $line"
}
close $channel
report_clock_skew -digits 1

if {$violations > 0} {
    puts "Clock tree $corner: FAIL, $violations pins over the slew limit"
    exit 1
}
puts "Clock tree $corner: pass"
