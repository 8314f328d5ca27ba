source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/plh_top/pair_feeds.tcl

read_stage
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

set_placement_padding -instances [get_cells $padded_cells] -left $padding_sites -right $padding_sites

# the logic that serves only the report builder's response register: its
# fan-in back to registers, less any cell that also drives other logic
proc response_logic {pattern} {
    set block [ord::get_db_block]
    set ends [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set ends [$inst getName] 1
        }
    }
    set cone [dict create]
    set queue [dict keys $ends]
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B}} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set source [$driver getInst]
                set master [[$source getMaster] getName]
                if {![$driver isOutputSignal] || [dict exists $cone [$source getName]] || [[$source getMaster] isBlock] ||
                    [string match sg13g2_*df* $master] || [string match sg13g2_tie* $master]} {
                    continue
                }
                dict set cone [$source getName] 1
                lappend queue [$source getName]
            }
        }
    }

    # drop cells with a load outside, until none is left
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $cone] {
            foreach iterm [[$block findInst $name] getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set other [[$load getInst] getName]
                    if {$load ne $iterm && ![dict exists $cone $other] && ![dict exists $ends $other]} {
                        dict unset cone $name
                        set changed 1
                        break
                    }
                }
                if {![dict exists $cone $name]} {
                    break
                }
            }
        }
    }
    lmap name [dict keys $cone] {$block findInst $name}
}

# The census read data, 64 bits from each of the eight engines, is
# gathered by an AND-OR tree into the report builder's response register.
# Spread along the column, the tree ran upright over the banks, where
# TopMetal1 alone runs upright, so it is held in a corridor of its own
# beside the column and each engine's bits reach it along its channel.
set column_west [expr {[lindex [bank_box 0] 0] - $macro_halo}]
set corridor [list [expr {$column_west - $read_corridor}] $lane_bottom $column_west [expr {[lane_bottom 3] + $lane_height}]]
set region [odb::dbRegion_create $block census_read]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $corridor {dbu $value}]
set group [odb::dbGroup_create $region census_read]
set tree [response_logic u_report.response_data_q*]

# The tree's first level mostly joins the two engines of one pair. Such a
# gate stays out of the corridor and is placed with its pair, so that one
# net a bit leaves the pair's channel rather than one from each engine.
proc source_pairs {inst memo} {
    upvar $memo pairs
    set name [$inst getName]
    if {[info exists pairs($name)]} {
        return $pairs($name)
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            lappend found other
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[string match sg13g2_tie* $master]} {
                continue
            }
            if {[string match sg13g2_*df* $master] || [[$source getMaster] isBlock]} {
                if {[regexp {^u_census(\d+)\.} [$source getName] -> engine]} {
                    lappend found [expr {$engine / 2}]
                } else {
                    lappend found other
                }
            } else {
                lappend found {*}[source_pairs $source pairs]
            }
        }
    }
    set pairs($name) [lsort -unique $found]
}
set with_pairs 0
foreach inst $tree {
    set sources [source_pairs $inst pairs]
    if {[llength $sources] == 1 && [string is integer [lindex $sources 0]]} {
        incr with_pairs
        continue
    }
    $group addInst $inst
}
puts "census read corridor: [expr {[llength $tree] - $with_pairs}] cells in [join $corridor {, }] um, $with_pairs placed with their pair"

global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target -density $place_density

split_pair_nets
insert_spares
keep_planned_cells

report_stage global_place
write_stage
