# floorplan
set site CoreSite
set die_width 2367.36
set die_height 532.98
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
