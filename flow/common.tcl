source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl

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
