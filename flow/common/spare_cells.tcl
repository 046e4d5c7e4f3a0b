# Spare cell groups

# The level sets, before sourcing this script:
#   spare_grid     {columns rows} of the grid over the core, or {} for none
#   spare_reach    largest distance in um from a standard cell to a group, or 0 for no such bound
#   spare_targets  one list of instance name patterns for each group placed beside that logic
#   spare_halo     keep-out in um around the macros, the floorplan's macro halo
#   spare_cover    box in um whose standard cells the reach holds, or {} for the whole core
#   spare_cover_patterns  instance name patterns held to the reach wherever they stand
#   spare_edge_tie  optional, in um: a cell that global placement left over a macro is held to the reach
#                   at every edge of the macro within this much of the nearest, since legalization may take
#                   it to any of them (0 or unset: the nearest edge alone)
set ::spare_block [ord::get_db_block]
set db [ord::get_db]
set ::spare_units [$::spare_block getDbUnitsPerMicron]
set core [$::spare_block getCoreArea]

# Group contents, smallest drives, in the order they are placed along a row
set ::spare_kinds {
    tielo  TIELOx1_ASAP7_75t_L   1
    tiehi  TIEHIx1_ASAP7_75t_L   1
    inv    INVx1_ASAP7_75t_L     2
    buf    BUFx2_ASAP7_75t_L     1
    nand2  NAND2xp33_ASAP7_75t_L 2
    nor2   NOR2xp33_ASAP7_75t_L  2
    aoi22  AOI22xp33_ASAP7_75t_L 1
    oai22  OAI22xp33_ASAP7_75t_L 1
    ao22   AO22x1_ASAP7_75t_L    1
    xor2   XOR2xp5_ASAP7_75t_L   1
    dff    DFFHQNx1_ASAP7_75t_L  1
}
set ::spare_group_width 0
foreach {kind master_name count} $::spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 40 "Spare master $master_name not found"
    }
    set ::spare_master($kind) $master
    incr ::spare_group_width [expr {$count * [$master getWidth]}]
}

# Collect what a group may not overlap: macros with their halo, hard blockages, fixed cells
set halo [expr {round($spare_halo * $::spare_units)}]
set ::spare_obstacles {}
set macro_boxes {}
foreach inst [$::spare_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend ::spare_obstacles {*}$macro_boxes

# Collect the standard cells. One that global placement left over a macro is taken at the nearest
# edge of the macro, where legalization moves it, and held to the reach at each edge within
# spare_edge_tie of that one.
if {![info exists spare_edge_tie]} {
    set spare_edge_tie 0
}
set edge_tie [expr {round($spare_edge_tie * $::spare_units)}]
set ::spare_standard_cells {}
set ::spare_cover_cells {}
set tied_cells 0
foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set points [list [list $x $y]]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
            set edges [lsort -integer -index 0 [list [list [expr {$x - $mx0}] $mx0 $y] [list [expr {$mx1 - $x}] $mx1 $y] \
                           [list [expr {$y - $my0}] $x $my0] [list [expr {$my1 - $y}] $x $my1]]]
            set nearest [lindex $edges 0 0]
            set points {}
            foreach edge $edges {
                lassign $edge distance edge_x edge_y
                if {[llength $points] == 0 || ($edge_tie > 0 && $distance <= $nearest + $edge_tie)} {
                    lappend points [list $edge_x $edge_y]
                }
            }
            if {[llength $points] > 1} {
                incr tied_cells
            }
            lassign [lindex $points 0] x y
            break
        }
    }
    lappend ::spare_standard_cells [list [$inst getName] $x $y]
    set pattern_covered 0
    foreach pattern $spare_cover_patterns {
        if {[string match $pattern [$inst getName]]} {
            set pattern_covered 1
        }
    }
    foreach point $points {
        lassign $point x y
        set covered [expr {$spare_cover eq "" || $pattern_covered}]
        if {!$covered} {
            lassign [lmap value $spare_cover {expr {round($value * $::spare_units)}}] cx0 cy0 cx1 cy1
            set covered [expr {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1}]
        }
        if {$covered} {
            lappend ::spare_cover_cells [list [$inst getName] $x $y]
        }
    }
}
if {$edge_tie > 0} {
    puts "Spare cells: $tied_cells cells over a macro held to the reach at more than one of its edges"
}
foreach blockage [$::spare_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_rows {}
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_site_width [[[lindex [lindex $::spare_rows 0] 0] getSite] getWidth]

# Offsets in sites at which a stretch is tried: every site near the point, then every fourth
set ::spare_steps 0
for {set step 1} {$step <= 512} {incr step [expr {$step < 48 ? 1 : 4}]} {
    lappend ::spare_steps $step [expr {-$step}]
}

# Find a free stretch of one row, the nearest to a point, for cells of a given width
proc free_spot {target_x target_y width} {
    set best {}
    set best_distance {}
    set near_rows [lsort -real -index 0 [lmap entry $::spare_rows {
        lassign $entry row x0 y0 x1 y1
        list [expr {abs(($y0 + $y1) / 2.0 - $target_y)}] {*}$entry
    }]]
    foreach entry $near_rows {
        lassign $entry row_distance row x0 y0 x1 y1
        if {$best_distance ne "" && $row_distance >= $best_distance} break
        set blocked {}
        foreach box $::spare_obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$by1 > $y0 && $by0 < $y1 && $bx1 > $x0 && $bx0 < $x1} {
                lappend blocked [list $bx0 $bx1]
            }
        }
        set start [expr {round($target_x - $width / 2.0)}]
        set start [expr {$x0 + (($start - $x0) / $::spare_site_width) * $::spare_site_width}]
        foreach step $::spare_steps {
            set left [expr {$start + $step * $::spare_site_width}]
            set right [expr {$left + $width}]
            if {$left < $x0 || $right > $x1} continue
            set clear 1
            foreach span $blocked {
                lassign $span bx0 bx1
                if {$bx1 > $left && $bx0 < $right} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            set distance [expr {abs($left + $width / 2.0 - $target_x) + $row_distance}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $row $left $y0]
                set best_distance $distance
            }
            break
        }
    }
    if {$best eq ""} {
        utl::error FLW 41 "No free row stretch near [expr {$target_x / double($::spare_units)}] [expr {$target_y / double($::spare_units)}]"
    }
    return $best
}

# Place one group at a point: tie its inputs low, clock its flop, keep its logic cells
set ::spare_groups {}
proc place_group {target_x target_y} {
    set index [llength $::spare_groups]
    set name [format g%02d $index]

    # Take one stretch of a row for the group where the rows near the point are wide enough,
    # else stack its cells in the nearest free sites, as in a narrow strip beside a macro
    lassign [free_spot $target_x $target_y $::spare_group_width] row x y
    set height [[$row getSite] getHeight]
    set stacked [expr {hypot($x + $::spare_group_width / 2.0 - $target_x, $y + $height / 2.0 - $target_y) > 3 * $::spare_units}]

    set tie_net [odb::dbNet_create $::spare_block spare_${name}_tie_low]
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach {kind master_name count} $::spare_kinds {
        for {set k 0} {$k < $count} {incr k} {
            set master $::spare_master($kind)
            if {$stacked} {
                lassign [free_spot $target_x $target_y [$master getWidth]] row x y
            }
            set inst [odb::dbInst_create $::spare_block $master spare_${name}_${kind}_${k}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend ::spare_obstacles [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + $height}]]
            set sum_x [expr {$sum_x + $x + [$master getWidth] / 2.0}]
            set sum_y [expr {$sum_y + $y + $height / 2.0}]
            incr cells
            incr x [$master getWidth]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                } elseif {$kind eq "dff" && [$mterm getName] eq "CLK"} {
                    $iterm connect $::spare_clock_net
                } elseif {$kind ni {tielo tiehi} && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            # The tree builder stops on a dont_touch sink, so the flop stays free of it
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
        }
    }
    $tie_net setDoNotTouch 1
    lappend ::spare_groups [list $name [expr {round($sum_x / $cells)}] [expr {round($sum_y / $cells)}]]
}

set ::spare_clock_net [[$::spare_block findBTerm clk] getNet]

# Place the grid groups, each at the middle of the standard cells in its square
if {[llength $spare_grid] == 2} {
    lassign $spare_grid columns row_count
    set width [expr {double([$core dx]) / $columns}]
    set height [expr {double([$core dy]) / $row_count}]
    for {set j 0} {$j < $row_count} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set square_x0 [expr {[$core xMin] + $i * $width}]
            set square_y0 [expr {[$core yMin] + $j * $height}]
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach cell $::spare_standard_cells {
                lassign $cell cell_name cell_x cell_y
                if {$cell_x >= $square_x0 && $cell_x < $square_x0 + $width
                    && $cell_y >= $square_y0 && $cell_y < $square_y0 + $height} {
                    set sum_x [expr {$sum_x + $cell_x}]
                    set sum_y [expr {$sum_y + $cell_y}]
                    incr count
                }
            }
            if {$count == 0} continue
            place_group [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        }
    }
}

# Place the groups beside the logic that a later change most likely touches
foreach patterns $spare_targets {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell $::spare_standard_cells {
        lassign $cell cell_name cell_x cell_y
        foreach pattern $patterns {
            if {[string match $pattern $cell_name]} {
                set sum_x [expr {$sum_x + $cell_x}]
                set sum_y [expr {$sum_y + $cell_y}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 42 "No cell matches the spare target $patterns"
    }
    place_group [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Add groups where a standard cell is still beyond the reach
proc farthest_cell {} {
    set worst 0.0
    set worst_cell {}
    foreach cell $::spare_cover_cells {
        lassign $cell cell_name cell_x cell_y
        set nearest {}
        foreach group $::spare_groups {
            lassign $group group_name group_x group_y
            set distance [expr {hypot($cell_x - $group_x, $cell_y - $group_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $cell
        }
    }
    return [list $worst $worst_cell]
}

set reach [expr {$spare_reach * $::spare_units}]
lassign [farthest_cell] worst worst_cell
while {$reach > 0 && $worst > $reach} {
    # Aim at the middle of the uncovered cells around the farthest one
    lassign $worst_cell cell_name far_x far_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell $::spare_cover_cells {
        lassign $cell name cell_x cell_y
        if {hypot($cell_x - $far_x, $cell_y - $far_y) > $reach / 2} continue
        set sum_x [expr {$sum_x + $cell_x}]
        set sum_y [expr {$sum_y + $cell_y}]
        incr count
    }
    place_group [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    set before $worst
    lassign [farthest_cell] worst worst_cell
    # Stop where no free row near the cell can take a group; the spare report judges the reach
    if {$worst >= $before} {
        utl::warn FLW 43 "No group can reach [lindex $worst_cell 0], [expr {$worst / $::spare_units}] um from the nearest"
        break
    }
}

global_connect
puts [format "Spare cells: %d groups of %d cells, %.1f um from the farthest covered standard cell to its nearest group" \
    [llength $::spare_groups] [expr {[llength [lsearch -all -glob [lmap inst [$::spare_block getInsts] {$inst getName}] spare_g*]] / [llength $::spare_groups]}] \
    [expr {$worst / $::spare_units}]]
foreach group $::spare_groups {
    lassign $group name x y
    puts [format "  %s at %.2f %.2f" $name [expr {$x / double($::spare_units)}] [expr {$y / double($::spare_units)}]]
}
