# Metal-only ECO: the edit
#
# The edit script ($ECO_EDIT) is sourced with the base database loaded. It makes its connections with
# odb calls on existing cells and nets, and needs nothing else from this stage.

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Read the cells' Liberty, from which the edit learns their functions
if {[info exists ::env(ECO_LIBS)]} {
    foreach lib $::env(ECO_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# Record the pins of every signal net, and every cell
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set places_before [cell_places $block]
puts "ECO stage: base has [dict size $places_before] cells and [dict size $pins_before] signal nets"

# Apply the edit
puts "ECO stage: sourcing $::env(ECO_EDIT)"
source $::env(ECO_EDIT)

# Refuse an edit that touched a cell
set places_after [cell_places $block]
if {$places_after ne $places_before} {
    set changed 0
    foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
        if {![dict exists $places_before $name] || ![dict exists $places_after $name]
            || [dict get $places_before $name] ne [dict get $places_after $name]} {
            if {[incr changed] <= 10} {
                puts "ECO stage: cell $name changed"
            }
        }
    }
    error "ECO stage: the edit added, removed, resized or moved $changed cells"
}

# Collect the nets whose pins changed
set eco_nets {}
set seen [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    dict set seen $name 1
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend eco_nets $net
    }
}
foreach name [dict keys $pins_before] {
    if {![dict exists $seen $name]} {
        error "ECO stage: the edit removed or made special the net $name"
    }
}
if {[llength $eco_nets] == 0} {
    error "ECO stage: the edit changed no net"
}

# Refuse clock and supply nets among them
foreach net $eco_nets {
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
        error "ECO stage: [$net getName] is a [string tolower [$net getSigType]] net"
    }
}

# Take up their wiring
set names {}
foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
    puts "ECO stage: net [$net getName]: [net_pins $net]"
}

# Drop the routing obstructions, as the flow does ahead of its final DEF
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

write_def $::env(ECO_PATCHED_DEF)
set channel [open $::env(ECO_NETS) w]
puts $channel [join $names \n]
close $channel
puts "ECO stage: [llength $names] nets to route, listed in $::env(ECO_NETS)"

# List the dont_touch cells and nets, which the DEF does not carry
set channel [open $::env(ECO_KEEP) w]
set kept 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $channel "cell [$inst getName]"
        incr kept
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "net [$net getName]"
        incr kept
    }
}
close $channel
puts "ECO stage: $kept dont_touch cells and nets, listed in $::env(ECO_KEEP)"
