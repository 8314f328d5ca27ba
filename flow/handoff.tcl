source $::env(FLOW_DIR)/common.tcl

# A level with blocks is timed on the blocks' own netlist and SPEF, because
# the block's Liberty puts its late arcs above its timing, by up to 2.6 ps in
# the lane, and a chain that crosses a lane would carry that into the model.
if {[info exists ::env(BLOCK_SPEF)]} {
    foreach lib $::env(LIBERTY) {
        read_liberty $lib
    }
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(DESIGN)

    # supply ports, which the model's pg pins come from and a netlist lacks
    set block [ord::get_db_block]
    foreach {name type} {VDD POWER VSS GROUND} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
        set port [odb::dbBTerm_create $net $name]
        $port setSigType $type
        $port setIoType INOUT
    }
} else {
    read_libraries
    read_def $::env(STAGE_IN)
}

# driving cells left out, as for the lane's views
set file [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
close $file
set undriven $::env(WORK)/$::env(DESIGN)_$::env(CORNER).sdc
set file [open $undriven w]
puts $file [join $lines "\n"]
close $file

# timed on the corner's own hand-off SPEF, so that the model carries its scaling
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/$::env(DESIGN)_$::env(CORNER).spef
if {[info exists ::env(BLOCK_SPEF)]} {
    foreach block [get_cells -filter "ref_name == $::env(BLOCK)"] {
        read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
    }
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUT)/$::env(DESIGN)_$::env(CORNER).lib
