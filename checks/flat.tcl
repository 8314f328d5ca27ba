# both levels linked from their final netlists, each level's extracted
# parasitics, the lanes' read once for each instance
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the constraints' loads come first, since a load set after the
# parasitics is timed wrongly until they are read again
read_spef $::env(SPEF)
set blocks [get_cells -filter "ref_name == $::env(BLOCK)"]
if {[llength $blocks] == 0} {
    error "no instance of $::env(BLOCK) in $::env(DESIGN)"
}
foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
}
