source $::env(FLOW_DIR)/common.tcl

read_stage
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density

report_stage global_place
write_stage
