source $::env(FLOW_DIR)/common.tcl

read_libraries
read_def $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
