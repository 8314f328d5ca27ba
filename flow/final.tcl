source $::env(FLOW_DIR)/common.tcl

read_clocked_stage
connect_supplies

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners final
report_units $::env(REPORTS)/units_final.rpt
detailed_route -check_only -output_drc $::env(REPORTS)/final_drc.rpt

write_stage
write_verilog $::env(STAGE_NETLIST)
