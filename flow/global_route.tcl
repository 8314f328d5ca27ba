source $::env(FLOW_DIR)/common.tcl

read_clocked_stage
set_global_route_layers

file delete $::env(REPORTS)/congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

# repair on the routes' parasitics, then route the changed nets again
estimate_parasitics -global_routing
report_corners global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# The repairs can leave an input's net running to loads far from its pin,
# which a timing model of the block, written without the chip's driver,
# times apart from flat timing. Where the level sets port_buffer_cell, such
# an input gets one buffer at its pin for all its loads.
if {[info exists port_buffer_cell]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set buffered 0
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
        if {[llength $loads] < 2} {
            continue
        }
        set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -location [list $x $y] \
            -buffer_name port_buffer -net_name port_buffer
        incr buffered
    }
    puts "inputs buffered at their pins: $buffered"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt
check_placement

estimate_parasitics -global_routing
report_corners global_route
report_units $::env(REPORTS)/units_global_route.rpt

write_stage
write_verilog $::env(STAGE_NETLIST)

# routes and gcell use for the congestion map
write_guides $::env(REPORTS)/global_route.guide
write_gcell_usage $::env(REPORTS)/gcell_usage.txt

# detailed routing starts only from a global route without overflow
set overflowed 0
if {[file exists $::env(REPORTS)/congestion.rpt]} {
    set file [open $::env(REPORTS)/congestion.rpt]
    set overflowed [regexp -all {violation type} [read $file]]
    close $file
}
if {$overflowed} {
    error "global route leaves $overflowed congested gcell edges, see $::env(REPORTS)/congestion.rpt"
}
