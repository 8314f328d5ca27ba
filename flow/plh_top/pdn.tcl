source $::env(FLOW_DIR)/common.tcl

read_stage

# supplies of cells, lanes and census banks
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps in the top's own regions, TopMetal2 straps over
# the whole die, which are the supply pins at its west and east ends
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TopMetal2 straps of the regular set, as centre and width for each net
set block [ord::get_db_block]
set core_bottom [microns [[$block getCoreArea] yMin]]
set core_top [microns [[$block getCoreArea] yMax]]
set straps {}
set first [expr {$core_bottom + $top_strap_offset}]
for {set y $first} {$y < $die_height} {set y [expr {$y + $top_strap_pitch}]} {
    lappend straps [list VSS $y $top_strap_width]
    lappend straps [list VDD [expr {$y + $top_strap_width + $top_strap_spacing}] $top_strap_width]
}

proc macro_boxes {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    lsort -real -index 0 $boxes
}

# rows between two lanes or two census banks, and above the last bank,
# with the core's height as the outer bounds
proc row_bands {boxes bottom top} {
    set bands {}
    set low $bottom
    foreach box $boxes {
        lassign $box y0 y1
        if {$y0 > $low} {
            lappend bands [list $low $y0]
        }
        set low $y1
    }
    if {$top > $low} {
        lappend bands [list $low $top]
    }
    return $bands
}

# a strap across a lane or bank edge meets the block's own straps over only
# part of its width, too little for a via
proc on_edge {centre width} {
    foreach edge $::macro_edges {
        if {abs($edge - $centre) < $width / 2.0 + 0.5} {
            return 1
        }
    }
    return 0
}

proc clearance {centre width} {
    set least 1e9
    foreach strap $::straps {
        lassign $strap net other other_width
        set gap [expr {abs($centre - $other) - ($width + $other_width) / 2.0}]
        set least [expr {min($least, $gap)}]
    }
    return $least
}

# A band of rows whose rails meet no strap of one net gets a strap of its
# own for that net. It is placed for the most room to its neighbours and
# kept at least the kit's TopMetal2 spacing from every other strap, so that
# the grid never falls back on straps added where they break that spacing.
proc feed_band {low high} {
    foreach net {VSS VDD} {
        set fed 0
        foreach strap $::straps {
            lassign $strap name centre width
            if {$name eq $net && $centre - $width / 2.0 >= $low && $centre + $width / 2.0 <= $high} {
                set fed 1
            }
        }
        if {$fed} continue

        set best {}
        foreach width {10.0 8.0 6.0 4.0} {
            set last [expr {min($high - $width / 2.0 - 0.5, $::core_top - $width)}]
            for {set centre [expr {$low + $width / 2.0 + 0.5}]} {$centre <= $last} {set centre [expr {$centre + 0.1}]} {
                set room [clearance $centre $width]
                if {$room >= $::top_strap_clearance && ![on_edge $centre $width] &&
                        ($best eq "" || $room > [lindex $best 2])} {
                    set best [list [format %.2f $centre] $width $room]
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            puts "no $net strap fits the rows from $low to $high um"
            continue
        }
        lassign $best centre width
        lappend ::straps [list $net $centre $width]
        lappend ::added [list $net $centre $width]
    }
}

set macro_edges {}
foreach master [list $lane_master $census_master] {
    foreach box [macro_boxes $master] {
        lappend macro_edges {*}$box
    }
}
set added {}
foreach master [list $lane_master $census_master] {
    foreach band [row_bands [macro_boxes $master] $core_bottom $core_top] {
        lassign $band low high
        if {$high - $low >= $top_strap_band} {
            feed_band $low $high
        }
    }
}
foreach strap $added {
    lassign $strap net centre width
    puts "TopMetal2 $net strap at $centre um, $width um wide"
    add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $width -pitch $die_height \
        -offset [expr {$centre - $core_bottom}] -number_of_straps 1 -extend_to_boundary
}

# lanes: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -halo 0
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# census banks: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name census -macro -cells $census_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid census -layer Metal5 -width $census_strap_width -pitch $census_strap_pitch \
    -offset $census_strap_offset
add_pdn_stripe -grid census -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid census -layers {Metal4 Metal5}
add_pdn_connect -grid census -layers {Metal5 TopMetal1}
add_pdn_connect -grid census -layers {TopMetal1 TopMetal2}

# Where a regular strap crosses a lane or bank edge it meets the block's
# straps, or those of the channel beside it, over less than its own width,
# and no via fits there; any other via that could not be made is a fault.
set failed $::env(REPORTS)/pdn_failed_vias.rpt
file delete $failed
pdngen -failed_via_report $failed
if {[file exists $failed]} {
    set file [open $failed]
    set text [read $file]
    close $file
    set partial 0
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        if {$y1 - $y0 >= $top_strap_width / 2.0} {
            error "power grid via missing at ($x0, $y0) - ($x1, $y1), see $failed"
        }
        incr partial
    }
    puts "$partial strap crossings at lane and bank edges have too little overlap for a via"
}

write_stage
