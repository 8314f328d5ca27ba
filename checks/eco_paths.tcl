# worst setup or hold through every net that a level's metal-only patch
# adds or moves a pin of, on sign-off's netlist and parasitics
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLISTS)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# nets of the patch, its spares' ties aside
set file [open $::env(PATCH)]
set nets {}
foreach line [split [read $file] "\n"] {
    set words [regexp -inline -all {\S+} [string map {\{ "" \} ""} $line]]
    switch -- [lindex $words 0] {
        patch_net {
            lappend nets [lindex $words 1]
        }
        patch_pin {
            lappend nets [lindex $words 3] [lindex $words 4]
        }
    }
}
close $file
set nets [lsort -unique [lsearch -all -inline -not -regexp $nets {^(-|u_spare_\d+_(hi|lo\d))$}]]
if {![llength $nets]} {
    error "$::env(PATCH) names no net"
}

set report [open $::env(REPORT) w]
puts $report "$::env(DESIGN), mode $::env(MODE), corner $::env(CORNER), path delay $::env(PATH_DELAY),\
    nets of $::env(PATCH)"
puts $report [format "%-40s %10s  %s" net slack endpoint]
set worst ""
set failed 0
foreach name $nets {
    set net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $net] != 1} {
        puts $report "FAIL net $name is not in the netlist"
        incr failed
        continue
    }
    set path [find_timing_paths -through $net -path_delay $::env(PATH_DELAY) -group_path_count 1]
    if {$path eq ""} {
        puts $report [format "%-40s %10s  %s" $name - "no timed path"]
        continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $report [format "%-40s %10.3f  %s" $name $slack $endpoint]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    if {$slack < 0} {
        incr failed
    }
}
if {$worst eq ""} {
    puts $report "FAIL no net of the patch is on a timed path"
    incr failed
}
puts $report "worst slack through the patch's [llength $nets] nets: $worst ns"
close $report
if {$failed} {
    error "$failed nets of the patch fail, see $::env(REPORT)"
}
puts "$::env(DESIGN) $::env(CORNER) $::env(PATH_DELAY): worst slack through the patch's [llength $nets] nets $worst ns"
