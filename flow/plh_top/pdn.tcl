source $::env(FLOW_DIR)/common.tcl

read_stage

# supplies of cells, lanes and census banks
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps in the top's own regions
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lane and census bank outlines, bottom to top, as y ranges in microns
proc outlines {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    lsort -real -index 0 $boxes
}

set block [ord::get_db_block]
set core_bottom [microns [[$block getCoreArea] yMin]]
set core_top [microns [[$block getCoreArea] yMax]]
set lanes [outlines $lane_master]
set banks [outlines $census_master]
set edges [concat {*}$lanes {*}$banks]

# A strap either lies inside a lane or bank, where it meets the block's
# TopMetal1 straps over its whole width, or between blocks. Across an edge
# it would meet them over a sliver too narrow for a via.
proc clear_of_edges {low high} {
    foreach edge $::edges {
        if {$edge > $low - $::top_strap_edge_clearance && $edge < $high + $::top_strap_edge_clearance} {
            return 0
        }
    }
    expr {$low >= $::core_bottom && $high <= $::core_top}
}

# TopMetal2 straps over the whole die, whose west and east ends are the
# supply pins. VDD and VSS pairs repeat at a whole fraction of the lane
# pitch, one pair centred in the channel between lanes 0 and 1. The census
# bank pairs repeat at the lane pitch too, so every lane and bank sees the
# same crossings, and every lane channel and bank pair channel holds a pair.
set lane_pitch [expr {[lindex $lanes 1 0] - [lindex $lanes 0 0]}]
foreach lower [lrange $lanes 0 end-1] upper [lrange $lanes 1 end] {
    if {abs([lindex $upper 0] - [lindex $lower 0] - $lane_pitch) > 0.001} {
        error "lanes at [lindex $lower 0] and [lindex $upper 0] um break the lane pitch of $lane_pitch um"
    }
}
set top_strap_pitch [expr {$lane_pitch / $top_strap_pairs_per_lane}]
set first [expr {([lindex $lanes 0 1] + [lindex $lanes 1 0]) / 2.0}]
set half [expr {($top_strap_width + $top_strap_spacing) / 2.0}]
while {$first - $top_strap_pitch - $half - $top_strap_width / 2.0 >= $core_bottom} {
    set first [expr {$first - $top_strap_pitch}]
}
puts [format "TopMetal2 pairs every %.2f um from %.2f um, %.1f um wide and %.1f um apart" \
    $top_strap_pitch $first $top_strap_width $top_strap_spacing]

set straps {}
for {set centre $first} {$centre + $half + $top_strap_width / 2.0 <= $core_top} \
        {set centre [expr {$centre + $top_strap_pitch}]} {
    foreach net {VDD VSS} y [list [expr {$centre - $half}] [expr {$centre + $half}]] {
        set low [expr {$y - $top_strap_width / 2.0}]
        set high [expr {$y + $top_strap_width / 2.0}]
        if {[clear_of_edges $low $high]} {
            lappend straps [list $net [format %.2f $y] $top_strap_width]
        } else {
            puts [format "TopMetal2 %s strap at %.2f um left out, it would cross a block edge" $net $y]
        }
    }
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

# largest span from low to high that no span of the list covers
proc largest_room {taken low high} {
    set room [list $low $low]
    foreach span [lsort -real -index 0 $taken] {
        lassign $span y0 y1
        if {min($y0, $high) - $low > [lindex $room 1] - [lindex $room 0]} {
            set room [list $low [expr {min($y0, $high)}]]
        }
        set low [expr {max($low, $y1)}]
    }
    if {$high - $low > [lindex $room 1] - [lindex $room 0]} {
        set room [list $low $high]
    }
    return $room
}

# Where a band of rows meets no strap of a net, that net gets the widest
# strap that fits the band clear of every block edge and at the kit's
# TopMetal2 spacing from the other straps.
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

        set taken {}
        foreach edge $::edges {
            lappend taken [list [expr {$edge - $::top_strap_edge_clearance}] [expr {$edge + $::top_strap_edge_clearance}]]
        }
        foreach strap $::straps {
            lassign $strap name centre width
            lappend taken [list [expr {$centre - $width / 2.0 - $::top_strap_clearance}] \
                [expr {$centre + $width / 2.0 + $::top_strap_clearance}]]
        }

        # the generator takes a strap only with its centre a whole width
        # below the top of the core
        set placed 0
        for {set width $::top_strap_width} {$width >= $::top_strap_min_width} {set width [expr {$width - 0.5}]} {
            set top [expr {min($high, $::core_top - $width / 2.0)}]
            lassign [largest_room $taken [expr {max($low, $::core_bottom)}] $top] y0 y1
            if {$y1 - $y0 >= $width} {
                set centre [format %.2f [expr {($y0 + $y1) / 2.0}]]
                lappend ::straps [list $net $centre $width]
                puts "TopMetal2 $net strap at $centre um, $width um wide, for the rows from $low to $high um"
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "no $net strap fits the rows from $low to $high um"
        }
    }
}

foreach boxes [list $lanes $banks] {
    foreach band [row_bands $boxes $core_bottom $core_top] {
        lassign $band low high
        if {$high - $low >= $top_strap_band} {
            feed_band $low $high
        }
    }
}

foreach strap [lsort -real -index 1 $straps] {
    lassign $strap net centre width
    add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $width -pitch $die_height \
        -offset [expr {$centre - $core_bottom}] -number_of_straps 1 -extend_to_boundary
}
puts "[llength $straps] TopMetal2 straps"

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

# every via that the generator could not make is a fault
set failed $::env(REPORTS)/pdn_failed_vias.rpt
file delete $failed
pdngen -failed_via_report $failed
if {[file exists $failed]} {
    set file [open $failed]
    set count [regexp -all {bbox = } [read $file]]
    close $file
    if {$count > 0} {
        error "$count power grid vias missing, see $failed"
    }
}

write_stage
