# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set cell_suffix _ASAP7_75t_L
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# Sort the flops: plain ones get a scan twin, ones with an asynchronous reset or set a mux
set plain_flops {}
set async_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]]} continue
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        lappend async_flops $inst
    } else {
        lappend plain_flops $inst
    }
}
puts "Scan swap: [llength $plain_flops] plain flops, [llength $async_flops] with an asynchronous reset"

# Check that every plain flop has a twin of the same edge, drive and threshold
set missing {}
foreach inst $plain_flops {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)(_.*)$} $master_name -> edge drive suffix]
            || [$db findMaster SDF${edge}x${drive}${suffix}] eq "NULL"} {
        dict incr missing $master_name
    }
}
if {[dict size $missing] > 0} {
    error "Scan swap: no scan twin for [dict keys $missing]"
}

# Swap each plain flop, keeping its name, nets and place
foreach inst $plain_flops {
    regexp {^DFF([HL])QNx([0-9]+)(_.*)$} [[$inst getMaster] getName] -> edge drive suffix
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}${suffix}] ${name}_swap]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {[$inst isPlaced]} {
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation {*}[$inst getLocation]
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
}

# Build the shared inverted scan enable for the muxes
if {[llength $async_flops] > 0} {
    set scan_enable_n [odb::dbNet_create $block scan_en_n]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1$cell_suffix] scan_en_inverter]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $scan_enable_n
}

# Put a mux ahead of each flop with an asynchronous reset: D when scan_en is low, B1 (the scan input) when high
set and_or [$db findMaster AO22x1$cell_suffix]
foreach flop $async_flops {
    set name [$flop getName]
    set data_pin [$flop findITerm D]
    set data_net [$data_pin getNet]
    set mux [odb::dbInst_create $block $and_or ${name}_scan_mux]
    set mux_net [odb::dbNet_create $block ${name}_scan_d]
    $data_pin disconnect
    [$mux findITerm A1] connect $data_net
    [$mux findITerm A2] connect $scan_enable_n
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y] connect $mux_net
    $data_pin connect $mux_net
}

# Release resets that come from inside the design while test_mode is high. One synchronizer's
# reset can be another's output, and shifting would then reset flops in the middle of a chain.
set or_gate [$db findMaster OR2x2$cell_suffix]
set bypassed {}
foreach flop $async_flops {
    foreach pin {RESETN SETN} {
        set iterm [$flop findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # Look through buffers for a port or a tie cell
        set source $net
        set driver [$source getFirstOutput]
        while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set source [[[$driver getInst] findITerm A] getNet]
            set driver [$source getFirstOutput]
        }
        if {[$source getBTermCount] > 0} continue
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        set net_name [$net getName]
        if {![dict exists $bypassed $net_name]} {
            set gate [odb::dbInst_create $block $or_gate scan_reset_bypass_[dict size $bypassed]]
            set released [odb::dbNet_create $block ${net_name}_test_released]
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect $test_mode
            [$gate findITerm Y] connect $released
            dict set bypassed $net_name $released
        }
        $iterm disconnect
        $iterm connect [dict get $bypassed $net_name]
    }
}

puts "Scan swap: [llength $plain_flops] flops swapped, [llength $async_flops] muxes added,\
    [dict size $bypassed] reset nets released in test mode"
