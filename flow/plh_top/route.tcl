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

# Long nets between the host parser in the south band and the report
# builder in the east strip come out slower routed than their global routes
# promised, and sign-off's slow corner adds the kit's worst-case wires on
# top, so the routed top is repaired on its own extraction with margins on
# slack, slew and capacitance.
set_dont_use $layout_dont_use
set_max_capacitance $routed_max_capacitance [current_design]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]

# The lanes' abstract gives each input's gate area on Metal5 only, where
# the lane's own wires reach the gate, but sign-off counts it against the
# top's wire on every layer. The repair is given the same gate area on
# every layer, from the abstract itself, and the nets are routed again.
set lane_lef [lsearch -inline -glob $::env(LEFS) */$lane_master.lef]
set file [open $lane_lef]
set pin ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+([\d.]+)} $line -> area] && $pin ne ""} {
        set mterm [[[ord::get_db] findMaster $lane_master] findMTerm $pin]
        [$mterm getDefaultAntennaModel] addGateAreaEntry $area
    }
}
close $file

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(REPORTS)/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $::env(REPORTS)/antennas.rpt

set_dont_use {}
connect_supplies
check_placement

write_stage
write_verilog $::env(STAGE_NETLIST)
