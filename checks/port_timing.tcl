source $::env(CHECKS_DIR)/flat.tcl

# port groups of the top as the constraints set their budgets
set groups {
    "channelizer inputs" {ch*_valid ch*_sym* ch*_tag*} from
    "channelizer ready" {ch*_ready} to
    "host inputs" {host_in_valid host_in_data* host_in_last host_out_ready} from
    "host outputs" {host_in_ready host_out_valid host_out_data* host_out_last} to
    "reset" {rst_n} from
    "scan inputs" {scan_en scan_in*} from
    "scan outputs" {scan_out*} to
}

# largest load that the outside sees at an input, pin and wire, in fF
proc input_load {ports} {
    set largest 0.0
    foreach port $ports {
        with_output_to_variable text {report_net -digits 5 [get_full_name $port]}
        if {![regexp {Total capacitance: ([\d.]+)-?([\d.]*)} $text -> low high]} {
            error "no capacitance of [get_full_name $port] in: $text"
        }
        set largest [expr {max($largest, 1000.0 * ($high eq "" ? $low : $high))}]
    }
    return $largest
}

set lines [list "port timing of plh_top, mode $::env(MODE), corner $::env(CORNER)"]
lappend lines [format "mean clock arrival %.3f ns" [mean_clock_arrival clk]]
lappend lines [format "clk load %.1f fF" [input_load [get_ports clk]]]
lappend lines [format "%-20s %5s %8s %8s %8s" ports count setup hold load]
foreach {label patterns side} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "no port matches $patterns"
    }
    set slacks {}
    foreach kind {max min} {
        set path [lindex [find_timing_paths -$side $ports -path_delay $kind -group_path_count 1] 0]
        if {$path eq ""} {
            error "no $kind path $side $patterns"
        }
        lappend slacks [get_property $path slack]
    }
    set load [expr {$side eq "from" ? [format %.1f [input_load $ports]] : "-"}]
    lappend lines [format "%-20s %5d %8.3f %8.3f %8s" $label [llength $ports] {*}$slacks $load]
}
lappend lines "[expr {[llength $groups] / 3}] port groups"

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
