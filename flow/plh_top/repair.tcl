source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/plh_top/pair_feeds.tcl

read_stage
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# scan_en needs buffers and a tree too, and the repair passes by ports that
# are under case analysis, so release it while the ports and nets are buffered
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Before the tree the timing repair sizes cells and adds no buffers. Sizing
# alone leaves +0.9 ns; the buffering that followed it rebuilt about a
# thousand buffers for +1.1 ns, most of them on the report builder's queue
# nets in the strip beside the lanes, where they took the upright tracks.
repair_timing -setup -skip_buffering -skip_buffer_removal

# the repair's buffer trees can join bank pairs again
split_pair_nets
keep_planned_cells

# the timing repair may take an input's buffer out, and every input keeps
# one; outputs keep theirs, and a second call would add a second buffer
buffer_ports -inputs
detailed_placement

# the detailed placer's annealing pass, for wire length, timing and room for
# routes; it shortens the top's wire at global route by about 3%
improve_placement
check_placement

estimate_parasitics -placement
report_stage placed
report_units $::env(REPORTS)/units.rpt

write_stage
write_verilog $::env(STAGE_NETLIST)
