source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# rows stop one row short of the north and south edges, because the vias
# on the edge rails would otherwise reach past the die
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]

# tracks on the cells' grid, which the kit's own pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_stage
