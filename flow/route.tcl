source $::env(FLOW_DIR)/common.tcl

read_clocked_stage
set_global_route_layers

# fill goes in ahead of routing, so that the router sees it; decap cells are
# kept out, because they break the kit's Metal1 spacing
set_dont_use {}
filler_placement $fill_cells
connect_supplies
check_placement

global_route -congestion_report_file $::env(REPORTS)/congestion_route.rpt
lassign $route_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(REPORTS)/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

write_stage
write_verilog $::env(STAGE_NETLIST)
