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

pdngen

write_stage
