source $::env(FLOW_DIR)/common.tcl

read_stage

set block [ord::get_db_block]

# capture buffer at the north edge of the rows, in the middle, its pins facing down
set buffers [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $capture_master ? $inst : [continue]}
}]
if {[llength $buffers] != 1} {
    error "expected one capture buffer, found [llength $buffers]"
}
set buffer [lindex $buffers 0]
set master [$buffer getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set x [expr {round(($die_width - $width) / 2 / 0.48) * 0.48}]
set y [expr {$die_height - $core_margin - $height}]
place_macro -macro_name [$buffer getName] -location [list $x $y] -orientation R0 -exact
$buffer setPlacementStatus FIRM

# keep-out around the macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage
