set_thread_count $::env(THREADS)

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set_dont_use $::env(DONT_USE)

# registers stay as written, so that the layout can be proved against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET)

foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPERS) $::env(SDC)

synthesize -stages $::env(STAGES)

report_results > $::env(REPORTS)/synth.rpt
report_cell_usage > $::env(REPORTS)/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $::env(REPORTS)/synth_timing.rpt
write_netlist $::env(NETLIST)
