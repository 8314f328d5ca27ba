# floorplan
set site CoreSite
set row_height 3.78
set lane_width 2367.36
set lane_height 532.98
set west_strip 90.24
set lane_bottom 37.8
set lane_channel 34.02
set lane_pitch [expr {$lane_height + $lane_channel}]
set census_channel 35.04
set pair_channel 60.48
set die_height [expr {$lane_bottom + 4 * $lane_height + 3 * $lane_channel + 15.12}]
set die_width [expr {round(1.5 * $die_height / 0.48) * 0.48}]
set signal_layers Metal2-TopMetal1

proc lane_bottom {k} {
    expr {$::lane_bottom + $k * $::lane_pitch}
}

# a census pair's logic channel is centred on its lane, on the rows
proc pair_channel_bottom {k} {
    expr {round(([lane_bottom $k] + $::lane_height / 2 - $::pair_channel / 2) / $::row_height) * $::row_height}
}

# pins: edge of the port tables, then side and span in microns
set census_x [expr {$west_strip + $lane_width + $census_channel}]
set pin_layers {west Metal3 east Metal3 south Metal2 north Metal2}
set pin_edges [dict create \
    "south-west corner" [list south 10.0 [expr {$west_strip - 10.0}]] \
    "south, west half" [list south [expr {$west_strip + 10.0}] [expr {$die_width / 2 - 10.0}]] \
    "south, east half" [list south $census_x [expr {$die_width - 10.0}]]]
for {set k 0} {$k < 4} {incr k} {
    dict set pin_edges "west, level with lane $k" [list west [expr {[lane_bottom $k] + 6.0}] \
        [expr {[lane_bottom $k] + $lane_height - 6.0}]]
}

# macros
set lane_master plh_lane
set census_master RM_IHPSG13_1P_512x64_c2_bm_bist
set memory_masters [list $census_master]
set macro_halo 5.0

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 37.8
set top_strap_width 10.0
set top_strap_spacing 20.0
set top_strap_pitch 100.0
set top_strap_offset 20.0
set census_strap_width 2.0
set census_strap_pitch 16.0
set census_strap_offset 6.0

# placement
set place_density 0.45

# scan
set scan_chains 4
set scan_first_bit 16
set block_scan_chains 4
