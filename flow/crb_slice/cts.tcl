# Slice clock tree completion

# Hang the spare flops on the nearest leaves of the free-running clock
set spare_clock_step hang
set spare_leaf_pattern clkbuf_leaf_*_clk
source $::env(PROJECT_ROOT)/flow/common/spare_clocks.tcl

set block [ord::get_db_block]

# Time the built tree, so that each register file's clock can be set against its launch registers
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each register file's clock gate on the tree where its clock arrives ahead of the registers
# that drive the macro's pins. The lead covers the macro's 50 ps hold at every input pin at the fast
# corner, given here at the slow corner, where delays are about 1.7 times longer. A buffer after
# the gate drives the two clock pins, as a gate alone leaves their edges over the slew target.
set lead 90
set gate_delay 95
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set box [$inst getBBox]
    lappend candidates [list [$inst getName] [$output getNet] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lappend candidates [list "port clk" [[$block findBTerm clk] getNet] \
    [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}] \
    [get_property [get_ports clk] arrival_max_rise]]
set units [$block getDbUnitsPerMicron]
foreach entry $::register_file_gates {
    set gate_name [lindex $entry 0]
    set wrapper [string range $gate_name 0 end-[string length .u_gate_macro.u_cell]]
    set gate [$block findInst $gate_name]

    # Find the mean clock arrival of the wrapper's registers that drive the macro
    set arrivals {}
    foreach flop [get_cells -quiet "$wrapper.rd_addr_q* $wrapper.write_* $wrapper.read_en_q* \
            $wrapper.bist_addr_q* $wrapper.bist_data_q* $wrapper.bist_read_q* $wrapper.bist_write_q*"] {
        lappend arrivals [get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        puts "No launch registers found for $wrapper"
        exit 1
    }
    set launch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set wanted [expr {$launch - $lead - $gate_delay}]

    # Pick the tree net nearest in arrival, then in place, among buffers within 150 um of the pins
    set macro_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$macro_net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin_box [$iterm getBBox]
            break
        }
    }
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_score 0
    foreach candidate $candidates {
        lassign $candidate name net x y arrival
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        if {$distance > 150} continue
        set score [expr {abs($arrival - $wanted) + 0.1 * $distance}]
        if {$best eq "" || $score < $best_score} {
            set best $candidate
            set best_score $score
        }
    }
    if {$best eq ""} {
        puts "No tree buffer within 150 um of $wrapper's register file"
        exit 1
    }
    lassign $best name net x y arrival

    # Repeat a wire of more than 40 um midway. The four gates' wires, unrepeated on the root
    # buffer's net, put 61 to 76 ps of slew on it and on the gates' clock pins at the slow corner.
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    if {$distance > 40} {
        set repeater_name [string map {. _} $wrapper]_macro_clock_repeater
        set repeater [odb::dbInst_create $block $buffer_master $repeater_name]
        set repeater_net [odb::dbNet_create $block [string map {. _} $wrapper]_macro_clock_feed]
        $repeater_net setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        $repeater setLocation [expr {int(($x + $pin_x) / 2)}] [expr {int(($y + $pin_y) / 2)}]
        $repeater setPlacementStatus PLACED
        set_dont_touch [get_cells $repeater_name]
        set net $repeater_net
    }
    [$gate findITerm CLK] connect $net

    # Drive the macro's clock pins through a buffer beside them, fed by the gate
    set buffer_name [string map {. _} $wrapper]_macro_clock_buffer
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set pin_net [odb::dbNet_create $block [string map {. _} $wrapper]_macro_clock]
    $pin_net setSigType CLOCK
    foreach iterm [$macro_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $pin_net
        }
    }
    [$buffer findITerm A] connect $macro_net
    [$buffer findITerm Y] connect $pin_net
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $buffer_name]
    puts [format "Clocked %s from %s (arrival %.1f ps, wanted %.1f ps, %.1f um away); launch registers at %.1f ps" \
        $gate_name $name $arrival $wanted [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}] $launch]
}
# Size up the tree buffer that drives the feeds. The feeds all aim near the root, whose net also
# carries leaves across the slice, and with three feeds there its BUFx12 left 63 to 64 ps of slew at
# the far pins at the slow corner. At 0.908 ns all four feeds hang there, and a BUFx16f left 63.5 ps.
set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set feed_drivers {}
foreach entry $::register_file_gates {
    set gate [$block findInst [lindex $entry 0]]
    set feed_net [[$gate findITerm CLK] getNet]
    set repeater [$block findInst [string map {. _} [string range [lindex $entry 0] 0 end-[string length .u_gate_macro.u_cell]]]_macro_clock_repeater]
    if {$repeater ne "NULL"} {
        set feed_net [[$repeater findITerm A] getNet]
    }
    foreach iterm [$feed_net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $feed_drivers [[$iterm getInst] getName]] < 0} {
            lappend feed_drivers [[$iterm getInst] getName]
        }
    }
}
foreach name $feed_drivers {
    set driver [$block findInst $name]
    if {[string match BUF* [[$driver getMaster] getName]] && [[$driver getMaster] getName] ne [$feed_master getName]} {
        puts "Sized [$driver getName] from [[$driver getMaster] getName] to [$feed_master getName]"
        $driver swapMaster $feed_master
    }
}

global_connect
detailed_placement
estimate_parasitics -placement

# Report each register file's clock arrival against its launch registers
foreach entry $::register_file_gates {
    set gate_name [lindex $entry 0]
    set wrapper [string range $gate_name 0 end-[string length .u_gate_macro.u_cell]]
    set macro_pin [get_pins $wrapper.u_macro/rclk]
    puts [format "Register file %s clocked at %.1f ps" $wrapper [get_property $macro_pin arrival_max_rise]]
}

# Order each chain by clock leaf, so that few shift steps cross from one leaf to another
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
