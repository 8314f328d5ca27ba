# Spare cells (specification, Spare cells): a pool of unused groups spread
# through the level's logic, so that a later change of function can be wired
# from them in the metal layers alone. They are inserted after global
# placement, where the placed logic shows where they belong, and fixed there.
#
# A group is two abutting rows of cells. Every input is held by one of the
# group's tie cells (at most 8 loads each, the kit's fanout limit); no output
# is connected. The register is the scan flop of the function, clocked by
# the level's free-running clock, so that the tree builder balances it with
# the function's registers, and held in reset.

# cell, instance suffix, row of the group (0 lower, 1 upper), and for each
# input the tie net that holds it
set spare_cells {
    sg13g2_tiehi     tiehi   0 {}
    sg13g2_nand2_1   nand2_0 0 {A hi B hi}
    sg13g2_nand2_1   nand2_1 0 {A hi B hi}
    sg13g2_nor2_1    nor2_0  0 {A lo0 B lo0}
    sg13g2_nor2_1    nor2_1  0 {A lo0 B lo0}
    sg13g2_inv_1     inv_0   0 {A lo0}
    sg13g2_inv_1     inv_1   0 {A lo0}
    sg13g2_tielo     tielo_0 0 {}
    sg13g2_a21oi_1   a21oi   0 {A1 lo1 A2 lo1 B1 lo1}
    sg13g2_o21ai_1   o21ai   0 {A1 lo1 A2 lo1 B1 lo1}
    sg13g2_xor2_1    xor2    0 {A lo0 B lo1}
    sg13g2_tielo     tielo_1 0 {}
    sg13g2_tielo     tielo_2 1 {}
    sg13g2_sdfrbpq_1 reg     1 {D lo2 SCD lo2 SCE lo2 RESET_B lo2}
    sg13g2_mux2_1    mux2    1 {A0 lo2 A1 lo2 S lo1}
    sg13g2_buf_4     buf     1 {A lo0}
}
# the tie cell that drives each tie net, and its output pin
set spare_ties {hi {tiehi L_HI} lo0 {tielo_0 L_LO} lo1 {tielo_1 L_LO} lo2 {tielo_2 L_LO}}
set spare_prefix u_spare_

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no cell $name"
    }
    return $master
}

# width of each row of a group, in database units
proc spare_row_widths {} {
    set widths {0 0}
    foreach {cell suffix row inputs} $::spare_cells {
        lset widths $row [expr {[lindex $widths $row] + [[spare_master $cell] getWidth]}]
    }
    return $widths
}

proc is_spare {inst} {
    string match "$::spare_prefix*" [$inst getName]
}

# standard cells of the function with their centres, in database units
proc function_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [is_spare $inst]} continue
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {[$master getWidth] * [$master getHeight]}]]
    }
    return $cells
}

# the centre of each signal port's pin: the repairs give every input a
# buffer at its pin, after the groups are placed
proc port_points {} {
    set points {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
        }
    }
    return $points
}

# boxes that a group may not overlap: hard placement blockages, region
# boxes and groups already placed. Soft blockages, such as the top's
# channels between lanes, keep logic out of global placement only, and the
# buffers that the repairs place there are served by groups there.
proc spare_obstacles {} {
    set boxes {}
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# rows by their bottom edge: a list of {x0 x1 row} spans for each y
proc spare_rows {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
    }
    return $rows
}

# the span of a row at y that holds x0 to x1, or ""
proc row_span {rows y x0 x1} {
    if {![dict exists $rows $y]} {
        return ""
    }
    foreach span [dict get $rows $y] {
        lassign $span a b row
        if {$a <= $x0 && $x1 <= $b} {
            return $span
        }
    }
    return ""
}

# the legal place nearest (x, y) for a group of width w on two rows: the
# lower-left corner, on the site grid of the lower row, or "" if none lies
# within the search distance
proc spare_place {rows obstacles x y w} {
    set tech_site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site [$tech_site getWidth]
    set height [$tech_site getHeight]
    set margin $site
    set reach [dbu $::spare_search]
    set best ""
    set best_distance ""
    set bottoms [lsort -real -index 1 [lmap bottom [dict keys $rows] {
        list $bottom [expr {abs($bottom + $height - $y)}]
    }]]
    foreach entry $bottoms {
        lassign $entry bottom dy
        if {$dy > $reach || ($best ne "" && $dy >= $best_distance)} break
        set top [expr {$bottom + $height}]
        if {![dict exists $rows $top]} continue
        foreach span [dict get $rows $bottom] {
            lassign $span a b row
            set origin [lindex [$row getOrigin] 0]
            # x steps out from the target on the site grid
            set start [expr {$origin + round(double($x - $w / 2 - $origin) / $site) * $site}]
            for {set step 0} {$step * $site <= $reach} {incr step} {
                if {$best ne "" && hypot($step * $site - $site, $dy) >= $best_distance} break
                foreach x0 [lsort -unique [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]]] {
                    set x1 [expr {$x0 + $w}]
                    set distance [expr {hypot($x0 + $w / 2 - $x, $dy)}]
                    if {$best ne "" && $distance >= $best_distance} continue
                    if {$x0 < $a || $x1 > $b} continue
                    if {[row_span $rows $top $x0 $x1] eq ""} continue
                    if {[overlaps [list [expr {$x0 - $margin}] $bottom [expr {$x1 + $margin}] [expr {$top + $height}]] $obstacles]} continue
                    set best [list $x0 $bottom]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# targets of the groups: one for each node of a staggered grid of pitch
# spare_pitch that has at least spare_min_logic um2 of function cells within
# half the row pitch, at the function cell nearest the centre of that logic
proc spare_targets {cells} {
    lassign $::spare_pitch px py
    set px [dbu $px]
    set py [dbu $py]
    set radius [expr {$py / 2.0}]
    set least [expr {$::spare_min_logic * [dbu 1.0] * [dbu 1.0]}]
    set core [[ord::get_db_block] getCoreArea]
    set targets {}
    set rows [expr {int(ceil(double([$core dy]) / $py))}]
    set row_pitch [expr {double([$core dy]) / $rows}]
    for {set i 0} {$i < $rows} {incr i} {
        set y [expr {[$core yMin] + ($i + 0.5) * $row_pitch}]
        set shift [expr {$i % 2 ? 0.0 : 0.5}]
        for {set x [expr {[$core xMin] + $shift * $px}]} {$x < [$core xMax]} {set x [expr {$x + $px}]} {
            lassign [logic_centre $cells $x $y $radius] centre area
            if {$area > 0 && $area >= $least} {
                lappend targets $centre
            }
        }
    }
    return $targets
}

# the function cell nearest the area-weighted centre of the function cells
# within radius of (x, y), and their area
proc logic_centre {cells x y radius} {
    set sum_x 0.0
    set sum_y 0.0
    set area 0.0
    foreach cell $cells {
        lassign $cell cx cy ca
        if {abs($cx - $x) > $radius || abs($cy - $y) > $radius} continue
        if {hypot($cx - $x, $cy - $y) > $radius} continue
        set sum_x [expr {$sum_x + $ca * $cx}]
        set sum_y [expr {$sum_y + $ca * $cy}]
        set area [expr {$area + $ca}]
    }
    if {$area == 0.0} {
        return {{} 0}
    }
    set mx [expr {$sum_x / $area}]
    set my [expr {$sum_y / $area}]
    set best ""
    foreach cell $cells {
        lassign $cell cx cy
        set d [expr {hypot($cx - $mx, $cy - $my)}]
        if {$best eq "" || $d < $best} {
            set best $d
            set centre [list $cx $cy]
        }
    }
    list $centre $area
}

proc furthest_cell {cells centres} {
    set worst {-1 0 0 -1}
    set index 0
    foreach cell $cells {
        lassign $cell cx cy
        set nearest ""
        foreach centre $centres {
            lassign $centre x y
            set d [expr {hypot($cx - $x, $cy - $y)}]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest eq ""} {
            set nearest Inf
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $cx $cy $index]
        }
        incr index
    }
    return $worst
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set cells [function_cells]
    set rows [spare_rows]
    set obstacles [spare_obstacles]
    lassign [spare_row_widths] w0 w1
    set width [expr {max($w0, $w1)}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set clock [[$block findBTerm $::spare_clock] getNet]
    if {$clock eq "NULL"} {
        error "spare cells: clock port $::spare_clock drives no net"
    }

    # the grid's groups, then one more at the logic round the function cell
    # furthest from every group while that is further than spare_distance;
    # a cell with no room for a group near it is left to the groups placed
    set targets [spare_targets $cells]
    set grid [llength $targets]
    set placed {}
    set open [concat $cells [port_points]]
    set skipped 0
    set radius [expr {[dbu [lindex $::spare_pitch 1]] / 2.0}]
    set limit [dbu $::spare_distance]
    set group 0
    while 1 {
        if {[llength $targets]} {
            set targets [lassign $targets target]
        } else {
            lassign [furthest_cell $open $placed] far far_x far_y index
            if {$far <= $limit} break
            set open [lreplace $open $index $index]
            set target [lindex [logic_centre $cells $far_x $far_y $radius] 0]
            if {$target eq ""} {
                set target [list $far_x $far_y]
            }
        }
        lassign $target x y
        set place [spare_place $rows $obstacles $x $y $width]
        if {$place eq ""} {
            if {$group < $grid} {
                error "spare cells: no room for a group within $::spare_search um of ([microns $x], [microns $y])"
            }
            incr skipped
            continue
        }
        lassign $place x0 bottom
        lappend obstacles [list $x0 $bottom [expr {$x0 + $width}] [expr {$bottom + 2 * $height}]]
        lappend placed [list [expr {$x0 + $width / 2}] [expr {$bottom + $height}]]
        place_group $::spare_prefix$group $rows $x0 $bottom $width $height $clock
        incr group
    }
    connect_supplies
    lassign [furthest_cell $cells $placed] far
    puts [format "spare cells: %d groups (%d on the grid) of %d cells, the furthest function cell %.1f um from a group's centre; %d cells had no room for a group near them" \
        $group $grid [expr {[llength $::spare_cells] / 4}] [microns $far] $skipped]
}

# one group's cells and tie nets, its lower-left corner at (x0, bottom)
proc place_group {name rows x0 bottom width height clock} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach {key tie} $::spare_ties {
        dict set nets $key [odb::dbNet_create $block ${name}_$key]
    }
    set next [list $x0 $x0]
    foreach {cell suffix row inputs} $::spare_cells {
        set master [spare_master $cell]
        set y0 [expr {$bottom + $row * $height}]
        set span [row_span $rows $y0 $x0 [expr {$x0 + $width}]]
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        $inst setOrient [[lindex $span 2] getOrient]
        $inst setLocation [lindex $next $row] $y0
        $inst setPlacementStatus FIRM
        lset next $row [expr {[lindex $next $row] + [$master getWidth]}]
        foreach {pin key} $inputs {
            [$inst findITerm $pin] connect [dict get $nets $key]
        }
        if {[string match *df* $cell]} {
            [$inst findITerm CLK] connect $clock
        }
    }
    foreach {key tie} $::spare_ties {
        lassign $tie suffix pin
        [[$block findInst ${name}_$suffix] findITerm $pin] connect [dict get $nets $key]
    }
}

# no repair, tree or placement step may size, move, buffer or remove a spare
proc keep_spares {} {
    set cells [get_cells -quiet $::spare_prefix*]
    if {[llength $cells]} {
        set_dont_touch $cells
        set_dont_touch [get_nets -quiet $::spare_prefix*]
    }
}
