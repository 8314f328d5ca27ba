source $::env(FLOW_DIR)/common.tcl

read_clocked_stage
connect_supplies
set block [ord::get_db_block]

# A change in the metal layers alone: the patch only moves pins between
# nets and takes spare cells off their ties. Every cell keeps its place and
# master, and each net whose pins change is routed again.
set patch_spares {}
set patch_new_nets {}
set patch_changed_nets {}
set patch_moves 0

# odb keeps the escapes of the DEF's bus bits in its names
proc db_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc mark_changed {net} {
    if {[lsearch -exact $::patch_changed_nets $net] < 0} {
        lappend ::patch_changed_nets $net
    }
}

# a new net of the patch
proc patch_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    lappend ::patch_new_nets [odb::dbNet_create $::block $name]
}

# a spare cell taken into use: it must be one of the pool, with its output
# open and every input on one of its group's tie cells
proc patch_spare {name} {
    if {![regexp {^u_spare_(\d+)_} $name -> group]} {
        error "patch: $name is not a spare cell"
    }
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                error "patch: spare $name drives [plain_name $net] already"
            }
        } elseif {$net eq "NULL" || ![string match "u_spare_${group}_*" [plain_name $net]]} {
            error "patch: spare $name has an input off its group's ties"
        }
    }
    lappend ::patch_spares $name
}

# one pin from the net that it is on to another; "-" stands for no net
proc patch_pin {name pin from to} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $name has no pin $pin"
    }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "-" : [plain_name $net]}]
    if {$current ne $from} {
        error "patch: $name/$pin is on $current, not on $from"
    }
    # the pool's cells and ties are kept from every step of the flow, this
    # one aside
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch false
    if {$net ne "NULL"} {
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch false
        $iterm disconnect
        $net setDoNotTouch $net_kept
        mark_changed $net
    }
    if {$to ne "-"} {
        set net [find_net $to]
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch false
        $iterm connect $net
        $net setDoNotTouch $net_kept
        mark_changed $net
    }
    $inst setDoNotTouch $kept
    incr ::patch_moves
}

# pins of the cells, for the record of what the patch moved
proc net_terms {net} {
    lsort [lmap iterm [$net getITerms] {
        list [plain_name [$iterm getInst]] [[$iterm getMTerm] getName]
    }]
}

set cells_before [llength [$block getInsts]]
source $::env(PATCH)
if {[llength [$block getInsts]] != $cells_before} {
    error "the patch added or removed cells"
}

# every changed net loses its wires and is routed anew; a net left with one
# pin, such as a tie cell none of whose spare inputs is in use any more,
# keeps no wire
# The new wires keep to the layers that the change must touch anyway, so
# that fewer masks change: every moved pin is reached through Metal1 and
# Via1, and the lowest routing layers take the rest. The global router
# keeps the level's layers, so that it sees every wire as it was, but the
# upper layers give the changed nets no room.
set_global_route_layers
set open_layer 0
foreach layer [signal_layers] {
    if {$open_layer} {
        set_global_routing_layer_adjustment [$layer getName] 1.0
    } elseif {[$layer getName] eq $metal_eco_top_layer} {
        set open_layer 1
    }
}
lassign $route_layers bottom top
global_route -start_incremental
foreach net $patch_changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_metal_eco.rpt

set violations 0
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $::env(REPORTS)/metal_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    set file [open $::env(REPORTS)/metal_eco_drc.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    if {!$violations} break
}

connect_supplies
check_placement
set antennas [check_antennas -report_file $::env(REPORTS)/metal_eco_antennas.rpt]

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners metal_eco

# worst setup at the slow corner and hold at the fast corner through each
# changed net
proc slack_through {net corner delay} {
    set path [find_timing_paths -through [get_nets [plain_name $net]] -path_delay $delay -scene $corner]
    if {$path eq ""} {
        return "-"
    }
    return [format %.3f [get_property $path slack]]
}

set file [open $::env(REPORTS)/metal_eco.rpt w]
puts $file "metal-only change of $::env(DESIGN) from $::env(PATCH)"
puts $file "spare cells used: [llength $patch_spares]"
puts $file "nets added: [llength $patch_new_nets]"
puts $file "pins moved: $patch_moves"
puts $file "nets routed again: [llength $patch_changed_nets]"
puts $file "routing violations: $violations"
puts $file "antenna violations: $antennas"
puts $file ""
puts $file [format "%-44s %6s %10s %10s %10s" net pins wire_um slow_setup fast_hold]
foreach net $patch_changed_nets {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    puts $file [format "%-44s %6d %10.1f %10s %10s" [plain_name $net] [llength [$net getITerms]] $length \
        [slack_through $net slow max] [slack_through $net fast min]]
}
puts $file ""
puts $file "spare cells: [join $patch_spares { }]"
close $file

write_stage
write_verilog $::env(STAGE_NETLIST)
