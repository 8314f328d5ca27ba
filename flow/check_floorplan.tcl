source $::env(FLOW_DIR)/common.tcl

read_libraries
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {first second} {
    lassign $first x1 y1 x2 y2
    lassign $second u1 v1 u2 v2
    expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]

# utilization: standard cells and macros over the block's rectangle
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $die_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, rectangle %.0f um2)" \
    $utilization $cell_area $macro_area $die_area]
if {[info exists utilization_target] && abs($utilization - $utilization_target) > $utilization_tolerance} {
    fault [format "utilization %.1f%% is not within %.1f of %.1f%%" $utilization $utilization_tolerance $utilization_target]
}

# keep-out: no row and no cell within the halo of a macro
set halo [dbu $macro_halo]
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        if {[overlap $keepout [corners [$row getBBox]]]} {
            fault "row [$row getName] inside the keep-out of [$macro getName]"
        }
    }
    foreach inst $cells {
        if {[overlap $keepout [corners [$inst getBBox]]]} {
            fault "cell [$inst getName] inside the keep-out of [$macro getName]"
        }
    }
}

# pins on the sides and spans that the port tables give
set table [port_table $::env(SPEC) $::env(DESIGN)]
foreach {name edge} $table {
    lassign [dict get $pin_edges $edge] side low high
    foreach port [get_ports -quiet [list $name "$name\\\[*\\\]"]] {
        set bterm [$block findBTerm [get_full_name $port]]
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
            set along [expr {$side in {west east} ? $y : $x}]
            if {![dict get $on $side] || $along < $low || $along > $high} {
                fault "pin [$bterm getName] at ($x, $y) is not on the $side edge between $low and $high"
            }
            set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
            if {[$layer getName] ne [dict get $pin_layers $side]} {
                fault "pin [$bterm getName] is on [$layer getName]"
            }
        }
    }
}

# routing layers against the limits
set file [open signoff/$::env(DESIGN).limits.toml]
set limits [read $file]
close $file
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set highest [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
if {$highest > [[$tech findLayer $top_layer] getRoutingLevel]} {
    fault "signals may route on $signal_layers, above $top_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
            if {$level > [[$tech findLayer $limit] getRoutingLevel]} {
                fault "pin [$bterm getName] on [[$box getTechLayer] getName], above $limit"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
                fault "supply wire of [$net getName] on [[$box getTechLayer] getName], above $top_supply_layer"
                break
            }
        }
    }
}

# scan: every chain runs from its input port to its output port, and every
# scan flop but the spare registers is on exactly one chain; buffers of the
# repair are passed through
proc reach {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inverter [string match *_inv_* $master]
        if {$inverter || [string match *_buf_* $master] || [string match *dlygate* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[reach [$out getNet] [expr {$inverted ^ $inverter}]]
                }
            }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    if {!$inverted} {
        lappend found {*}[$net getBTerms]
    }
    return $found
}

set scan_masters [dict values $scan_twins]
set flops [lmap inst $cells {expr {[[$inst getMaster] getName] in $scan_masters && ![is_spare $inst] ? [$inst getName] : [continue]}}]
set spare_flops [lmap inst $cells {expr {[[$inst getMaster] getName] in $scan_masters && [is_spare $inst] ? [$inst getName] : [continue]}}]
set seen {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set bit [expr {$scan_first_bit + $c}]
    set port "scan_out\[$bit\]"
    set loads [reach [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    set length 0
    set ended 0
    while 1 {
        set next [lmap load $loads {
            expr {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCD" ? [$load getInst] : [continue]}
        }]
        if {[lsearch -exact [lmap load $loads {expr {[string match *BTerm* $load] ? [$load getName] : [continue]}}] $port] >= 0} {
            set ended 1
            foreach load $loads {
                if {![string match *ITerm* $load]} continue
                set master [[$load getInst] getMaster]
                if {[$master getName] in $memory_masters ||
                    ([string match *lgcp* [$master getName]] && [[$load getMTerm] getName] eq "GATE")} {
                    fault "chain $c ends on [[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            break
        }
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[dict exists $seen [$flop getName]]} {
            fault "chain $c runs through [$flop getName] twice"
            break
        }
        dict set seen [$flop getName] $c
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} break
        set loads [reach $net]
    }
    if {!$ended || $length == 0} {
        fault "chain $c from scan_in\[$bit\] does not reach $port (stops after $length flops)"
    }
    puts "chain $c: $length flops"
}
set off [lmap flop $flops {expr {[dict exists $seen $flop] ? [continue] : $flop}}]
if {[llength $off]} {
    fault "[llength $off] scan flops are on no chain, such as [lindex $off 0]"
}
set chained [lmap flop $spare_flops {expr {[dict exists $seen $flop] ? $flop : [continue]}}]
if {[llength $chained]} {
    fault "[llength $chained] spare registers are on a chain, such as [lindex $chained 0]"
}
puts "scan flops: [llength $flops], on chains: [dict size $seen], spare registers off the chains: [llength $spare_flops]"

# macro places and orientations
source $::env(FLOW_DIR)/$::env(DESIGN)/check_macros.tcl

foreach text $faults {
    puts "FAULT $text"
}
puts "check_floorplan: [llength $faults] faults in [file tail $::env(STAGE_IN)]"
exit [expr {[llength $faults] > 0}]
