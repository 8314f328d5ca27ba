# checks/readback.py judges the log: a warning or error after "readback
# begin", a "readback fail" line or a missing "readback end" fails the view

proc note {text} {
    puts "readback checked: $text"
}

proc fail {text} {
    puts "readback fail: $text"
}

proc read_netlists {} {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(DESIGN)
    set leaves [get_cells -hierarchical -filter "is_hierarchical == false"]
    set unbound 0
    foreach cell $leaves {
        if {[get_property $cell liberty_cell] eq ""} {
            incr unbound
        }
    }
    note "$::env(DESIGN) linked from [llength $::env(NETLISTS)] netlists: [llength $leaves] leaf instances,\
        $unbound without a library cell"
    if {$unbound > 0} {
        fail "$unbound instances have no library cell"
    }
}

# context of the view: technology and cell LEFs, libraries
foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : {}}] {
    read_lef $lef
}
foreach lib [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : {}}] {
    read_liberty $lib
}
puts "readback begin"

switch $::env(KIND) {
    lef {
        read_lef $::env(VIEW)
        set master [[ord::get_db] findMaster $::env(DESIGN)]
        if {$master eq "NULL"} {
            fail "no macro $::env(DESIGN) in $::env(VIEW)"
        } else {
            set signals 0
            set supplies 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {POWER GROUND}} {
                    incr supplies
                } elseif {[llength [$term getMPins]] > 0} {
                    incr signals
                }
            }
            set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
            set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
            note [format "macro %s class %s, %.2f x %.2f um, %d signal pins with shapes, %d supply pins" \
                $::env(DESIGN) [$master getType] $width $height $signals $supplies]
            if {$signals == 0 || $supplies == 0} {
                fail "macro $::env(DESIGN) lacks signal or supply pins"
            }
        }
    }

    liberty {
        read_liberty $::env(VIEW)
        set cell [get_lib_cells -quiet $::env(LIBRARY)/$::env(DESIGN)]
        if {$cell eq ""} {
            fail "no cell $::env(LIBRARY)/$::env(DESIGN)"
        } else {
            set pins [get_lib_pins -of_objects $cell]
            set clocks [get_lib_pins -of_objects $cell -filter "is_clock == true"]
            note "cell $::env(LIBRARY)/$::env(DESIGN): [llength $pins] pins, clock pins [get_name $clocks]"
            if {[llength $clocks] != 1} {
                fail "expected one clock pin"
            }
        }
    }

    netlist {
        read_netlists
    }

    spef {
        read_netlists
        read_spef $::env(VIEW)
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            fail "report_parasitic_annotation gave no counts"
        } else {
            # a driver whose net has no load has no wire to extract
            set loaded 0
            set unloaded 0
            foreach line [split $text "\n"] {
                if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
                set pin [get_pins -quiet $name]
                if {$pin eq ""} {
                    set pin [get_ports -quiet $name]
                }
                # an output left open, such as a spare cell's, has no net
                set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
                if {$net eq "NULL"} {
                    set net ""
                }
                set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
                if {[llength $loads] > 0 || ($net ne "" && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
                    incr loaded
                    puts "unannotated loaded driver $name"
                } else {
                    incr unloaded
                }
            }
            set nets [llength [get_nets -hierarchical *]]
            note "$nets nets; unannotated drivers $missing ($loaded with a load, $unloaded on nets without load), partly annotated $partial"
            if {$loaded > 0 || $partial > 0 || $missing != $loaded + $unloaded} {
                fail "$loaded loaded drivers unannotated, $partial partly"
            }
        }
    }

    sdc {
        read_netlists
        read_sdc $::env(VIEW)
        set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
        note "clocks: [join $clocks {, }]"
        if {[llength $clocks] == 0} {
            fail "no clock"
        }
    }

    default {
        fail "unknown kind $::env(KIND)"
    }
}

puts "readback end"
