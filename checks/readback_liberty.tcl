foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

if {$::env(SIDE) eq "liberty"} {
    # the model as the one instance of a wrapper with the top's ports
    set file [open $::env(TOP_NETLIST)]
    set declarations [split [read $file] "\n"]
    close $file
    set ports {}
    set lines {}
    foreach line $declarations {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend ports $name
            lappend lines "  $direction $range$name;"
        } elseif {[regexp {^\s*(wire|\w+\s+\S+\s*\()} $line] && [llength $ports]} {
            break
        }
    }
    set wrapper $::env(WORK)/$::env(DESIGN)_model.v
    set file [open $wrapper w]
    puts $file "module $::env(DESIGN)_model ([join $ports {, }]);"
    puts $file [join $lines "\n"]
    puts $file "  $::env(DESIGN) model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design $::env(DESIGN)_model
} else {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(DESIGN)
}

# The constraints are read as before the tree, so that every port delay
# counts from the clock edge at pin clk, as the model's arcs do.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$::env(SIDE) eq "flat"} {
    read_spef $::env(SPEF)
    foreach block [get_cells -filter "ref_name == $::env(BLOCK)"] {
        read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
    }
}

set period [get_property [get_clocks clk] period]

# worst path from or to a port: its slack, external delay and uncertainty
proc worst {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {report_checks $direction $port -path_delay $side -digits 4}
    if {![regexp {(-?[\d.]+)\s+slack} $text -> slack]
        || ![regexp {(-?[\d.]+)\s+-?[\d.]+\s+\S*\s*(?:input|output) external delay} $text -> external]
        || ![regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $text -> uncertainty]} {
        return {}
    }
    return [list $slack [expr {abs($external)}] [expr {abs($uncertainty)}]]
}

# For an input, the setup figure is the time before the clock edge at clk by
# which data must arrive, and hold the time after the edge for which it must
# stay; for an output, the latest and earliest arrival after the edge. Both
# sides derive them from slack in the same way, so that their difference is
# the difference in slack.
set file [open $::env(OUT) w]
puts $file [join {port direction late early} "\t"]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [get_property $port direction]
    set late [worst $port max]
    set early [worst $port min]
    if {$late eq "" || $early eq ""} {
        puts $file [join [list $name $direction - -] "\t"]
        continue
    }
    lassign $late slack external uncertainty
    set figure_late [expr {$period - $uncertainty - $external - $slack}]
    lassign $early slack external uncertainty
    if {$direction eq "input"} {
        set figure_early [expr {$external - $uncertainty - $slack}]
    } else {
        set figure_early [expr {$slack + $uncertainty - $external}]
    }
    puts $file [join [list $name $direction [format %.4f $figure_late] [format %.4f $figure_early]] "\t"]
}
close $file
