# both levels flat as flat.tcl links them, or one level alone as sign-off
# reads it
if {[info exists ::env(BLOCK)]} {
    source $::env(CHECKS_DIR)/flat.tcl
} else {
    foreach lib $::env(LIBERTY) {
        read_liberty $lib
    }
    read_verilog $::env(NETLISTS)
    link_design $::env(DESIGN)

    # parasitics before the constraints too, so that the port budgets'
    # reference register is chosen from extracted clock arrivals
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
}

# section header, units and the five worst endpoints
set report $::env(REPORT)
set file [open $report w]
puts $file "section $::env(SECTION): $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER),\
    path delay $::env(PATH_DELAY)"
close $file
report_units >> $report
report_checks -path_delay $::env(PATH_DELAY) -group_path_count 5 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 3 >> $report

with_output_to_variable text {report_worst_slack -$::env(PATH_DELAY) -digits 3}
if {![regexp {worst slack \w+ (-?[\d.]+)} $text -> slack]} {
    error "no paths in section $::env(SECTION): $text"
}
set line "section $::env(SECTION): worst slack $slack ns"
puts $line
set file [open $report a]
puts $file $line
close $file
