# Hold buffers by endpoint

set level $::env(HOLD_LEVEL)
puts "Hold buffers $level: reading $::env(HOLD_DB)"
if {$level ni {crb_slice crb_top}} {
    puts "Hold buffers: unknown level $level"
    exit 1
}

# Read the routed database
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk back through buffers to the driver of a buffer input
proc source_of {inst} {
    set seen {}
    while 1 {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || $net in $seen} {
            return ""
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list pin [pin_name $driver] [[$inst getMaster] getName]]
        }
    }
}

# Walk forward through buffers to the pins and ports they drive, or return "loop"
proc endpoints_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    set ends {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net in $seen} {
            return loop
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend ends [list port [$bterm getName] ""]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend ends [list pin [pin_name $iterm] [[$load getMaster] getName]]
            }
        }
    }
    return $ends
}

# Class one endpoint from its own pin and the buffer's source, in the order of the table
proc class_of {level source end} {
    lassign $source source_kind source_name source_master
    lassign $end kind name master
    set pin [lindex [split $name /] end]
    set inst [join [lrange [split $name /] 0 end-1] /]
    if {($kind eq "pin" && [regexp {^SDF} $master] && $pin eq "SI")
            || ($kind eq "pin" && [regexp {^DLL} $master] && $pin eq "D")
            || ($kind eq "pin" && $master eq "crb_slice" && [string match scan_in* $pin])
            || ($kind eq "port" && [string match scan_out* $name])
            || ($source_master eq "crb_slice" && [string match */scan_out* $source_name])} {
        return scan_link
    }
    if {$kind eq "pin" && [string match fakeregfile* $master]} {
        return regfile_pin
    }
    if {($level eq "crb_slice" && $source_kind eq "port")
            || ($level eq "crb_top" && $kind eq "pin" && $master eq "crb_slice")} {
        return slice_input
    }
    # Take only the D pins of the lane stations. Their SE pins hang on the top's scan enable, whose
    # buffers go to the other class.
    if {$level eq "crb_top" && $kind eq "pin" && $pin eq "D" && [regexp {^g_lane\[[0-9]+\]\.u_[a-z_]+\.} $inst]} {
        return lane_register
    }
    if {$level eq "crb_top" && $source_master eq "crb_slice" && [string match u_aid_table.* $inst]} {
        return aid_input
    }
    return other
}

# Trace every hold buffer and write its row. A buffer whose endpoints fall in several classes
# goes to the first, and the others are listed as shared.
set order {scan_link regfile_pin slice_input lane_register aid_input other}
set out [open $::env(HOLD_OUT) w]
puts $out [join {buffer master class shared source endpoints} \t]
set count 0
set untraced 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr count
    set source [source_of $inst]
    set ends [endpoints_of $inst]
    set classes {}
    if {$source eq "" || $ends eq "loop" || [llength $ends] == 0} {
        set class untraced
        incr untraced
    } else {
        foreach end $ends {
            lappend classes [lsearch $order [class_of $level $source $end]]
        }
        set classes [lsort -integer -unique $classes]
        set class [lindex $order [lindex $classes 0]]
    }
    set shared [expr {[llength $classes] > 1 ? [join [lmap index [lrange $classes 1 end] {lindex $order $index}] ,] : "-"}]
    set end_names [expr {$ends eq "loop" ? "loop" : [join [lsort -unique [lmap end $ends {lindex $end 1}]] ,]}]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $class $shared \
        [expr {$source eq "" ? "-" : [lindex $source 1]}] [expr {$end_names eq "" ? "-" : $end_names}]] \t]
}
close $out
puts "Hold buffers $level: $count rows written to $::env(HOLD_OUT)"

if {$count == 0} {
    puts "Hold buffers $level: FAIL, no instance named hold*"
    exit 1
}
if {$untraced > 0} {
    puts "Hold buffers $level: FAIL, $untraced buffers could not be traced"
    exit 1
}
