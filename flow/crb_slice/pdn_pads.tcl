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

# Where a strap crosses the end of a rail, its vias sit by the rail's end, and the kit's abstract puts
# some signal pins 24 nm beyond that end. The router's wire into such a pin then stood 32 nm from the
# via's M4 pad, under the 40 nm that M4 needs between line ends (32 markers at the top, inside the
# register files' pins, run s11/top_drc). Vias whose M4 pad comes within 40 nm of a register file's
# signal pin, beside it on the same track, are removed; the strap keeps its other vias.
proc clear_pin_ends {} {
    set block [ord::get_db_block]
    set m4 [[ord::get_db_tech] findLayer M4]
    set spacing [expr {round(0.040 * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $m4} {
                        continue
                    }
                    set bbox [$iterm getBBox]
                    lappend pins [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
                    break
                }
            }
        }
        set bbox [$inst getBBox]
        lappend macros [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $pins]
    }
    set removed 0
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
                lassign [$sbox getViaXY] x y
                set pad ""
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m4} {
                        set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
                if {$pad eq ""} {
                    continue
                }
                lassign $pad px0 py0 px1 py1
                set near 0
                foreach macro $macros {
                    lassign $macro mx0 my0 mx1 my1 pins
                    if {$px1 < $mx0 || $px0 > $mx1 || $py1 < $my0 || $py0 > $my1} {
                        continue
                    }
                    foreach pin $pins {
                        lassign $pin qx0 qy0 qx1 qy1
                        if {$py1 <= $qy0 || $py0 >= $qy1} {
                            continue
                        }
                        if {($qx0 >= $px1 && $qx0 - $px1 < $spacing) || ($px0 >= $qx1 && $px0 - $qx1 < $spacing)} {
                            set near 1
                            break
                        }
                    }
                    if {$near} {
                        break
                    }
                }
                if {$near} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
    puts "Removed $removed grid vias within 40 nm of a register file's signal pin"
}

redraw_rail_pads
clear_pin_ends
