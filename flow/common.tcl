source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/spares.tcl

set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc read_libraries {} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIBERTY) {
        read_liberty $lib
    }
}

proc read_stage {} {
    read_libraries
    read_def $::env(STAGE_IN)
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::layout_dont_use
    keep_planned_cells
}

# cells that the floorplan places on purpose, which repair must not take out
proc keep_planned_cells {} {
    if {[info exists ::planned_cells]} {
        set cells [get_cells -quiet $::planned_cells]
        if {[llength $cells]} {
            set_dont_touch $cells
        }
    }
    keep_spares
}

# slow and fast corners, for the stages from the clock tree on
proc read_corners {} {
    define_corners slow fast
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIBERTY) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIBERTY_FAST) {
        read_liberty -corner fast $lib
    }
}

# constraints of a level with its tree built: port budgets then count from
# the mean clock arrival, which the helper of the constraints reads off the tree
proc read_clocked_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

proc read_clocked_stage {} {
    read_corners
    read_def $::env(STAGE_IN)
    read_clocked_sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::layout_dont_use
    keep_planned_cells
}

# supply pins of cells, taps, fill and the memories, on the rails
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# ROUTE_RESERVE holds back a further share of every signal layer, to show
# how much room a routed level has left
proc set_global_route_layers {} {
    set_routing_layers -signal $::signal_layers
    set reserve [expr {[info exists ::env(ROUTE_RESERVE)] ? $::env(ROUTE_RESERVE) : 0.0}]
    foreach layer [signal_layers] {
        set name [$layer getName]
        set share [expr {[dict exists $::route_adjustments $name] ? [dict get $::route_adjustments $name] : 0.0}]
        if {$reserve > 0.0 || [dict exists $::route_adjustments $name]} {
            set_global_routing_layer_adjustment $name [expr {min($share + $reserve, 1.0)}]
        }
    }
}

proc signal_layers {} {
    lassign [split $::signal_layers -] low high
    set first [[[ord::get_db_tech] findLayer $low] getRoutingLevel]
    set last [[[ord::get_db_tech] findLayer $high] getRoutingLevel]
    lmap layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        expr {$level >= $first && $level <= $last ? $layer : [continue]}
    }
}

# capacity and use of every gcell on each signal layer, one line a row:
# layer, row, then capacity/usage for each column; usage holds the tracks
# that blockages and layer adjustments take as well as the routes
proc write_gcell_usage {file} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "no global route to write gcell usage from"
    }
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set out [open $file w]
    puts $out "grid_x [$grid getGridX]"
    puts $out "grid_y [$grid getGridY]"
    foreach layer [signal_layers] {
        puts $out "direction [$layer getName] [$layer getDirection]"
        for {set y 0} {$y < $rows} {incr y} {
            set line [list [$layer getName] $y]
            for {set x 0} {$x < $columns} {incr x} {
                lappend line [format %d/%d [expr {int([$grid getCapacity $layer $x $y])}] \
                    [expr {int([$grid getUsage $layer $x $y])}]]
            }
            puts $out $line
        }
    }
    close $out
}

# setup and hold at each corner
proc report_corners {name} {
    set file $::env(REPORTS)/$name.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $file
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    foreach corner {slow fast} {
        puts "corner $corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 3
        report_checks -path_delay min -scenes $corner -format slack_only -digits 3
        report_clock_latency -scenes $corner -digits 3
    }
    report_clock_skew -digits 3 >> $file
    report_design_area >> $file
}

proc write_stage {} {
    write_def $::env(STAGE_OUT)
}

proc report_stage {name} {
    set file $::env(REPORTS)/$name.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $file
    report_worst_slack -max -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_design_area >> $file
}

# cells that layout must not pick: clock gates, fill, decap, antenna diodes
# and tristate drivers; delay cells are left free for hold repair
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
    sg13g2_fill* sg13g2_decap* sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq*}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# each port's edge as the port tables give it, with K of chK_ ports written out
proc port_table {spec design} {
    set file [open $spec]
    set lines [split [read $file] "\n"]
    close $file

    set rows {}
    set inside 0
    set previous ""
    foreach line $lines {
        set heading $previous
        set previous $line
        if {[regexp {^[-=~^]{4,}\s*$} $line]} {
            set inside [regexp "\\(``$design``\\)" $heading]
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*\* - (.*)$} $line -> field]} {
            lappend rows [list [string trim $field]]
        } elseif {[regexp {^\s+- (.*)$} $line -> field] && [llength $rows]} {
            lset rows end [concat [lindex $rows end] [list [string trim $field]]]
        }
    }

    set table {}
    set range {}
    foreach row [lrange $rows 1 end] {
        lassign $row name direction width edge
        if {![regexp {^``(\w+)``} $name -> pattern]} continue
        if {[regexp {\(K = (\d+) to (\d+)\)} $name -> first last]} {
            set range [list $first $last]
        }
        if {[regexp {^([a-z]+)K_(\w+)$} $pattern -> prefix rest]} {
            lassign $range first last
            set side [lindex [split $edge ,] 0]
            for {set k $first} {$k <= $last} {incr k} {
                dict set table $prefix${k}_$rest "$side, level with lane $k"
            }
        } else {
            dict set table $pattern $edge
        }
    }
    return $table
}

# worst setup slack between units, a unit being the first level of the name
proc report_units {file} {
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint \
            -fields {} -digits 3
    }
    set worst {}
    set count {}
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        regexp {^\s*(\S+)} $block -> start
        regexp {Endpoint: (\S+)} $block -> end
        regexp {(-?[\d.]+)\s+slack} $block -> slack
        set key "[unit_of $start] -> [unit_of $end]"
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
        if {$slack < 0} {
            dict incr count $key
        }
    }
    set out [open $file w]
    puts $out [format "%-60s %10s %8s" "start unit -> end unit" "worst ns" failing]
    foreach {key slack} [lsort -stride 2 -index 1 -real $worst] {
        puts $out [format "%-60s %10.3f %8d" $key $slack [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]]
    }
    close $out
}

proc unit_of {name} {
    if {[get_ports -quiet $name] ne ""} {
        return "port"
    }
    set path [regsub {/[^/]+$} $name ""]
    set parts [split $path .]
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    set inst [[ord::get_db_block] findInst $path]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return $path
    }
    return "(top)"
}
