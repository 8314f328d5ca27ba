# floorplan
set site CoreSite
set core_margin 3.78
# The width is the rectangle at 54% over the height (spec, Lane outline),
# rounded to the site. The clock-gated lane with its spare cells places
# 602,400 um2.
set die_width 2186.40
set die_height 510.3
set utilization_target 54.0
set utilization_tolerance 2.0
set signal_layers Metal2-Metal5

# pins: edge of the port tables, then side and span in microns
set pin_layers {west Metal3 east Metal3 south Metal2 north Metal2}
set pin_edges [dict create \
    west [list west 6.0 [expr {$die_height - 6.0}]] \
    east [list east 6.0 [expr {$die_height - 6.0}]] \
    "south, centre" [list south [expr {$die_width / 2 - 2.0}] [expr {$die_width / 2 + 2.0}]]]

# macros
set capture_master RM_IHPSG13_2P_256x32_c2_bm_bist
set memory_masters [list $capture_master]
set macro_halo 10.0

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 18.9
set capture_strap_width 2.0
set capture_strap_pitch 16.0
set capture_strap_offset 6.0

# placement
set place_density 0.62

# scan
set scan_chains 4
set scan_first_bit 0

# clock tree and repair
set cts_cluster_size 8
set cts_buffer_distance 300.0
set cts_max_skew 0.15
set cts_options {-max_slew 0.12}
set sram_clock_pins {u_capture_buffer.u_sram/A_CLK u_capture_buffer.u_sram/B_CLK}
set sram_hold_margin 0.1
set setup_margin 0.0
set hold_margin 0.03
set hold_buffer_percent 10

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_layers {Metal2 Metal5}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600

# post-route repair; sign-off's slow corner loads each net about 12% more
# than the flow's extraction, so the repair keeps loads under 260 fF of the
# cells' 300 fF. The lane passes sign-off's slew, load and antenna checks
# without a margin, so its repair keeps none.
set eco_rounds 8
set eco_max_capacitance 0.26
set eco_limit_margin 0
set antenna_diode sg13g2_antennanp
set antenna_margin 0
set antenna_gate_blocks {}

# views
set open_layers {TopMetal1}

# spare cells (specification, Spare cells): one group for each node of a
# staggered grid, 190 um along the rows and four rows of nodes over the
# height (every node has logic round it), then more groups until no
# function cell or input pin is further than spare_distance from one: 51
# groups, 1.9% of the lane's cell area
set spare_pitch {190.0 127.5}
set spare_min_logic 0.0
set spare_distance 110.0
set spare_search 60.0
set spare_clock clk

# metal-only change: the highest layer that its new wires may take
set metal_eco_top_layer Metal3
