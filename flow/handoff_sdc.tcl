source $::env(FLOW_DIR)/common.tcl

read_libraries
read_def $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The budgets count from the mean clock arrival of the routed tree, so the
# written constraints name the register nearest that mean as reference pin
# and need no helper from outside.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUT)
