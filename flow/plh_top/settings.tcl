# floorplan
set site CoreSite
set site_width 0.48
set core_margin 3.78
set row_height 3.78
set lane_width 2186.40
set lane_height 510.3
set west_strip 90.24
# The global router's gcells are 7.2 um square from the die's corner. Where
# a lane covers more than half of the gcell row that holds its bottom edge,
# the router reaches the lane's clock pin only on TopMetal1. A lane pitch of
# 143 rows steps the lanes 0.54 um against that grid, and a south band of
# 62 rows puts every lane's bottom 3.96 to 5.58 um into its gcell row.
set south_band 234.36
set lane_bottom $south_band
set lane_channel 30.24
set lane_pitch [expr {$lane_height + $lane_channel}]
set census_channel 70.08
# a bank pair's channel holds its engines at the banks' pins and carries
# their read data west to the corridor; the gaps between pairs hold no logic
set pair_channel 132.3
set die_height [expr {$lane_bottom + 4 * $lane_height + 3 * $lane_channel + 18.9}]
set die_width [expr {round(1.5 * $die_height / 0.48) * 0.48}]
set signal_layers Metal2-TopMetal1

proc lane_bottom {k} {
    expr {$::lane_bottom + $k * $::lane_pitch}
}

# a census pair's logic channel is centred on its lane, on the rows
proc pair_channel_bottom {k} {
    expr {round(([lane_bottom $k] + $::lane_height / 2 - $::pair_channel / 2) / $::row_height) * $::row_height}
}

# pins: edge of the port tables, then side and span in microns; the east
# half starts past the channel east of the lanes
set east_half_x [expr {$west_strip + $lane_width + $census_channel}]
set pin_layers {west Metal3 east Metal3 south Metal2 north Metal2}
set pin_edges [dict create \
    "south-west corner" [list south 10.0 [expr {$west_strip - 10.0}]] \
    "south, west half" [list south [expr {$west_strip + 10.0}] [expr {$die_width / 2 - 10.0}]] \
    "south, east half" [list south $east_half_x [expr {$die_width - 10.0}]]]
for {set k 0} {$k < 4} {incr k} {
    dict set pin_edges "west, level with lane $k" [list west [expr {[lane_bottom $k] + 6.0}] \
        [expr {[lane_bottom $k] + $lane_height - 6.0}]]
}

# macros and the channels kept for routing
set lane_master plh_lane
set census_master RM_IHPSG13_1P_512x64_c2_bm_bist
set memory_masters [list $census_master]
set macro_halo 5.0
set tie_separation 2.0

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 37.8
# TopMetal2 pairs, a whole number to the lane pitch, each fitting the
# channel between two lanes and the 25.56 um gap between two bank pairs with
# room to both block edges
set top_strap_width 4.5
set top_strap_spacing 5.0
set top_strap_pairs_per_lane 6
set top_strap_edge_clearance 5.0
# lines wider than 5 um keep 5 um apart (the kit's TM2.bR), and a band of
# rows lower than top_strap_band gets no strap of its own
set top_strap_clearance 5.0
set top_strap_min_width 4.0
set top_strap_band 20.0
set census_strap_width 2.0
set census_strap_pitch 16.0
set census_strap_offset 6.0

# placement; the report builder's registers are spread out, since the
# event buses from all four lanes meet at its queue. Spread wider, the queue
# ran taller along the strip, and its own nets took the upright tracks.
set place_density 0.40

# The placer swells cells where its estimate of the routes passes this share
# of each gcell's tracks. At its default of 1.0 it let the queue's gates fill
# the strip to the router's full capacity: its last estimate put the top 5%
# of upright edges at 0.91 of it, and the global route then found the
# tightest windows at 88 to 99% over five placement seeds. The top is to
# leave a tenth of every layer's tracks free (the reserve case of
# runs/top_routing_room.rst), which takes about 15% of the upright and of
# the horizontal tracks that the adjustments below leave, so the placer aims
# at 0.8: 0.85, less a margin for its estimate, whose worst 1% of edges ended
# 3 to 9% over its target.
set routability_target 0.8
set padded_cells u_report.*
set padding_sites 12
# corridor for the census read tree, west of the column
set read_corridor 60.0
set pair_feed_buffer sg13g2_buf_4
set pair_feed_max_loads 200
set planned_cells pair_feed*

# scan
set scan_chains 4
set scan_first_bit 16
set block_scan_chains 4
# flops on either side of the lanes are chained apart
set scan_strip_gap 500.0

# clock tree and repair
set cts_cluster_size 8
set cts_buffer_distance 300.0
set cts_max_skew 0.3
# Left to itself the tree builder drove the 1.3 mm from the clock pin to the
# tree's root through a chain of size-2 inverters, 2.3 ns of the 4.8 ns of
# insertion; the root gets the kit's strongest buffer.
set cts_options {-root_buf sg13g2_buf_16 -max_slew 0.12}
set clock_entry_cell sg13g2_buf_16
set sram_clock_pins {u_census*/A_CLK}
set sram_hold_margin 0.1
set setup_margin 0.0
set hold_margin 0.03
set hold_buffer_percent 10
set port_buffer_cell sg13g2_buf_4

# routing
# Over the census banks TopMetal1 is the only upright layer, so it keeps no
# reserve. Metal2 keeps less than in the lane, because Metal4 is closed at
# the banks' pin clusters and Metal2 alone reaches them.
set route_adjustments {Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set route_layers {Metal2 TopMetal1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 5400

# post-route repair; sign-off's slow corner loads each net about 12% more
# than the flow's extraction, so the repair keeps loads under 260 fF of the
# cells' 300 fF, and 15% of each slew and load limit in hand. The lanes'
# inputs get their gate area on every layer.
set eco_rounds 8
set eco_max_capacitance 0.26
set eco_limit_margin 15
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set antenna_gate_blocks [list $lane_master]

# spare cells (specification, Spare cells): the top's logic is sparse and
# lies in the west strip, the south band, the report builder's strip and the
# census channels, with repair buffers in the channels between lanes. One
# group for each node of a grid of 700 x 600 um that has at least 2,000 um2
# of logic within 300 um, then more groups until no function cell is
# further than spare_distance from one: 24 groups, 1.7% of the top's cell
# area.
set spare_pitch {700.0 600.0}
set spare_min_logic 2000.0
set spare_distance 500.0
set spare_search 300.0
set spare_clock clk

# metal-only change: the highest layer that its new wires may take
set metal_eco_top_layer Metal3
