source $::env(FLOW_DIR)/common.tcl

read_stage

# supplies of cells and of the capture buffer
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the TopMetal1 straps, which are the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the capture buffer's upright Metal4 supply pins
define_pdn_grid -name capture -macro -cells $capture_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid capture -layer Metal5 -width $capture_strap_width -pitch $capture_strap_pitch \
    -offset $capture_strap_offset
add_pdn_connect -grid capture -layers {Metal4 Metal5}
add_pdn_connect -grid capture -layers {Metal5 TopMetal1}

pdngen

write_stage
