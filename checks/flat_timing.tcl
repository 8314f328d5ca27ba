source $::env(CHECKS_DIR)/flat.tcl

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 3 >> $report

# worst paths that cross a lane boundary, which neither level times alone
foreach block [get_cells -filter "ref_name == $::env(BLOCK)"] {
    set name [get_full_name $block]
    report_checks -path_delay max -through [get_pins $name/*] -digits 3 -format end >> $report
    report_checks -path_delay min -through [get_pins $name/*] -digits 3 -format end >> $report
}

proc worst {kind} {
    with_output_to_variable text {report_worst_slack -$kind -digits 4}
    if {![regexp {worst slack \w+ (-?[\d.]+)} $text -> slack]} {
        error "no $kind slack in: $text"
    }
    return $slack
}
set setup [worst max]
set hold [worst min]
set line [format "flat %s %s: setup %.3f ns, hold %.3f ns" $::env(MODE) $::env(CORNER) $setup $hold]
puts $line
set file [open $report a]
puts $file $line
close $file

if {$setup < 0 || $hold < 0} {
    error "$line, see $report"
}
