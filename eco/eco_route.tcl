# Metal-only ECO: routing of the changed nets

# The router moves neighbours and clock trunks to make way even where their wires are FIXED or
# dont_touch. Every net but the ECO's own is therefore made special here, with its shapes copied as
# special wires, so that the router can only route around them. This session is a scratch copy: only
# the ECO nets' routing is taken from it.
proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

proc elapsed {start} {
    return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Read the patched DEF, which still has every wire but the ECO nets'
set start [clock milliseconds]
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
puts "ECO route: read the patched DEF in [elapsed $start] s"

# Find the ECO nets
set channel [open $::env(ECO_NETS)]
set eco_names [split [string trim [read $channel]] \n]
close $channel
set eco [dict create]
foreach name $eco_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "ECO route: $name is no signal net of the patched DEF"
    }
    if {[$net getWire] ne "NULL"} {
        error "ECO route: $name still has wires"
    }
    dict set eco $name $net
}

# Hold every other net
set start [clock milliseconds]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco [$net getName]]} {
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
puts "ECO route: held $held nets with $shapes shapes as special wires in [elapsed $start] s"

# Route the ECO nets
set layers "$::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)"
set clock_layers $layers
if {[info exists ::env(ECO_CLOCK_MIN_LAYER)]} {
    # Clock nets keep the layers that the flow gives them
    set clock_layers "$::env(ECO_CLOCK_MIN_LAYER)-$::env(ECO_MAX_LAYER)"
}
set_routing_layers -signal $layers -clock $clock_layers
set_global_routing_layer_adjustment $layers 0.25
set start [clock milliseconds]
global_route -guide_file $::env(ECO_WORK)/eco.guide
puts "ECO route: global route in [elapsed $start] s"

set ::eco_route_options {}
if {[info exists ::env(ECO_ROUTE_HOOK)]} {
    source $::env(ECO_ROUTE_HOOK)
}
set start [clock milliseconds]
detailed_route -output_drc $::env(ECO_WORK)/drc.rpt -bottom_routing_layer $::env(ECO_MIN_LAYER) \
    -top_routing_layer $::env(ECO_MAX_LAYER) -verbose 1 {*}$::eco_route_options
puts "ECO route: detailed route in [elapsed $start] s"

# Check the result: no cell added, every net of two pins or more wired
if {[llength [$block getInsts]] != $cells} {
    error "ECO route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
set open 0
dict for {name net} $eco {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts "ECO route: net $name, $pins pins, [format %.3f [expr {$length / double([$block getDefUnits])}]] um"
    if {$pins > 1 && $wire eq "NULL"} {
        puts "ECO route: net $name has no wire"
        incr open
    }
}
if {$open > 0} {
    error "ECO route: $open nets left unrouted"
}

write_def $::env(ECO_ROUTED_DEF)
