# Slice power grid: register-file via pads that are legal on their own

# The M4 to M5 vias onto the register files' rails take their M4 pad from the rail, 0.096 um tall.
# M4 may not be an even multiple of its 24 nm minimum width tall, so such a pad is legal only where
# the rail's own metal lies under it. The slice GDS leaves the register files empty, for their
# layout is merged later, and the pads must pass the deck without it. Each such via is redrawn
# with a pad 0.072 um tall, centred on the rail, with the same cuts and M5 pad. Its cuts keep 24 nm
# of M4 above and below, over the 11 nm that the via needs on two opposite sides.
proc redraw_rail_pads {} {
    set block [ord::get_db_block]
    set m4 [[ord::get_db_tech] findLayer M4]
    set made {}
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    continue
                }
                set pad ""
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m4} {
                        set pad $box
                    }
                }
                if {$pad eq "" || [$pad yMax] - [$pad yMin] != 96} {
                    continue
                }
                set name [$via getName]_pad72
                if {![dict exists $made $name]} {
                    set new [odb::dbVia_create $block $name]
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq $m4} {
                            odb::dbBox_create $new $layer [$box xMin] -36 [$box xMax] 36
                        } else {
                            odb::dbBox_create $new $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                        }
                    }
                    dict set made $name $new
                }
                lassign [$sbox getViaXY] x y
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire [dict get $made $name] $x $y $shape
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no register-file rail via was found to redraw"
    }
    puts "Redrew $count register-file rail vias with 0.072 um M4 pads"
}
redraw_rail_pads
