source $::env(FLOW_DIR)/common.tcl

read_libraries
read_def $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the level's own nets
# The kit's rules file holds one model (DensityModel 0, nominal), and the
# extraction takes no other, so every corner's SPEF carries the same nominal
# parasitics; only the cells' Liberty changes with the corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(OUT)/$::env(DESIGN)_$::env(CORNER).spef
write_spef $spef

if {[info exists ::env(MODEL)]} {
    # driving cells left out, as for the lane's views
    set file [open $::env(SDC)]
    set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
    close $file
    set undriven $::env(WORK)/$::env(DESIGN)_$::env(CORNER).sdc
    set file [open $undriven w]
    puts $file [join $lines "\n"]
    close $file

    set ::clock_tree_built 1
    read_sdc $undriven
    set_propagated_clock [all_clocks]
    read_spef $spef
    write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUT)/$::env(DESIGN)_$::env(CORNER).lib
}

if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
}
