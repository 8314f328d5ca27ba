source $::env(FLOW_DIR)/common.tcl

read_libraries
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set faults {}

# a constraint that names nothing is an error here, not a warning
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [uplevel 1 [list ::unchecked_@ {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            error "@ $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(SDC)} message]} {
    lappend faults "constraints: $message"
} else {
    with_output_to_variable text {
        check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock \
            -loops -generated_clocks -verbose
    }
    foreach line [split $text "\n"] {
        if {[string trim $line] ne ""} {
            lappend faults "constraints: $line"
        }
    }
}

# macros: placed and fixed inside the die, on the grid, apart from each other and from the rows
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name: not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name: outside the die"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name: off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "macro $name: overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set second [$row getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "macro $name: row [$row getName] runs under it"
            break
        }
    }
}
if {[catch {with_output_to_variable text { check_placement -verbose }} message]} {
    lappend faults "placement: $message"
} elseif {[regexp -nocase {error|violation|fail} $text]} {
    lappend faults "placement: [string trim $text]"
}

# supplies: every supply pin on a supply net of its kind, and every supply net one grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
        set joined 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                    [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    set joined 1
                    break
                }
            }
            if {$joined} break
        }
        if {!$joined} {
            lappend faults "supply: [$macro getName]/[[$iterm getMTerm] getName] meets no via of the grid"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getSWires]]} {
        lappend faults "supply: [$net getName] has no grid"
    } elseif {[catch {check_power_grid -net [$net getName]} message]} {
        lappend faults "supply: [$net getName]: $message"
    }
}

foreach fault $faults {
    puts "FAULT $fault"
}
puts "check_placed: [llength $faults] faults in [file tail $::env(STAGE_IN)] with [file tail $::env(SDC)]"
exit [expr {[llength $faults] > 0}]
