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
read_sdc $undriven

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).lib
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
}
