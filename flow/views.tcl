source $::env(FLOW_DIR)/common.tcl

read_libraries
read_def $::env(STAGE_IN)

# The timing model is written from the constraints without their driving
# cells, which would otherwise count into every arc of the view.
set file [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
close $file
set undriven $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).sdc
set file [open $undriven w]
puts $file [join $lines "\n"]
close $file

# a routed lane has its tree, whose delay reaches the top through the view
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $undriven
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).lib
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef

    # The lane has nothing on TopMetal1 but its supply straps, which the
    # abstract keeps as pins, so its blanket obstruction there is taken out
    # and the top routes over the lane between the straps.
    set file [open $::env(VIEWS)/$::env(DESIGN).lef]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set inside 0
    set dropping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        }
        if {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set dropping [expr {$layer in $open_layers}]
        }
        if {!($inside && $dropping)} {
            lappend kept $line
        }
    }
    set file [open $::env(VIEWS)/$::env(DESIGN).lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
}
