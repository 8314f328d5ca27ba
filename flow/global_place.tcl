source $::env(FLOW_DIR)/common.tcl

read_stage
set_routing_layers -signal $signal_layers

if {[info exists padded_cells]} {
    set_placement_padding -instances [get_cells $padded_cells] -left $padding_sites -right $padding_sites
}

global_placement -timing_driven -routability_driven -density $place_density
insert_spares

report_stage global_place
write_stage
