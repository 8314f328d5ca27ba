source $::env(CHECKS_DIR)/flat.tcl

# clock arrival at a pin from the clock port: late and early
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# sinks: every flop clock pin, and the clock pins of the SRAMs
set groups {}
set srams {}
# a session linked from Liberty alone knows no macros, so the memories are
# told apart by their cell name
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match $::env(MEMORIES) [get_property [$pin instance] ref_name]]} continue
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
    set times [arrival $pin]
    if {$times eq ""} {
        error "no clock arrival at $name"
    }
    dict lappend groups $group $times
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ $::env(MEMORIES)"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
        set times [arrival $pin]
        if {$times eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend srams [list [get_full_name $pin] {*}$times]
    }
}

foreach block [get_cells -filter "ref_name == $::env(BLOCK)"] {
    if {![dict exists $groups [get_full_name $block]]} {
        error "no flop of [get_full_name $block] reached"
    }
}
if {[llength $srams] == 0} {
    error "no SRAM clock pin matches $::env(MEMORIES)"
}

set report [open $::env(REPORT) w]
puts $report "clock insertion delay from port clk, corner $::env(CORNER), mode $::env(MODE)"
puts $report [format "%-44s %6s %9s %9s %9s" sinks count earliest latest spread]
set early_all {}
set late_all {}
foreach group [lsort [dict keys $groups]] {
    set early [lmap times [dict get $groups $group] {lindex $times 0}]
    set late [lmap times [dict get $groups $group] {lindex $times 1}]
    lappend early_all {*}$early
    lappend late_all {*}$late
    set first [tcl::mathfunc::min {*}$late]
    set last [tcl::mathfunc::max {*}$late]
    puts $report [format "%-44s %6d %9.3f %9.3f %9.3f" "$group flops" [llength $late] $first $last [expr {$last - $first}]]
}
foreach sram $srams {
    lassign $sram name early late
    lappend early_all $early
    lappend late_all $late
    puts $report [format "%-44s %6d %9.3f %9.3f %9s" $name 1 $late $late -]
}

# limits across both levels, on late arrivals
set latest [tcl::mathfunc::max {*}$late_all]
set skew [expr {$latest - [tcl::mathfunc::min {*}$late_all]}]
set line [format "all sinks %d: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    [llength $late_all] $latest $::env(MAX_INSERTION) $skew $::env(MAX_SKEW)]
puts $report $line
close $report
puts $line

if {$latest > $::env(MAX_INSERTION) || $skew > $::env(MAX_SKEW)} {
    error "$line, see $::env(REPORT)"
}
