source $::env(FLOW_DIR)/common.tcl

read_stage

set block [ord::get_db_block]

proc instances_of {master} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
    }
}

# lanes 0 (south) to 3 (north), all R0
set lanes [instances_of $lane_master]
if {[llength $lanes] != 4} {
    error "expected 4 lanes, found [llength $lanes]"
}
foreach lane $lanes {
    if {![regexp {(\d+)$} [$lane getName] -> k]} {
        error "no lane number in [$lane getName]"
    }
    place_macro -macro_name [$lane getName] -location [list $west_strip [lane_bottom $k]] -orientation R0 -exact
    $lane setPlacementStatus FIRM
}

# census bank pairs level with their lanes at the east edge of the core:
# bank 2K+1 above the pair's channel with its pins down, bank 2K below it
# mirrored with its pins up; the report builder's strip lies between the
# lanes and the column, so the lanes' event buses never cross the column
set banks [instances_of $census_master]
if {[llength $banks] != 8} {
    error "expected 8 census banks, found [llength $banks]"
}
foreach bank $banks {
    if {![regexp {(\d+)\D*$} [regsub {\.?u_sram$} [$bank getName] ""] -> b]} {
        error "no bank number in [$bank getName]"
    }
    set k [expr {$b / 2}]
    set height [microns [[$bank getMaster] getHeight]]
    set channel [pair_channel_bottom $k]
    if {$b % 2} {
        set y [expr {$channel + $pair_channel}]
        set orientation R0
    } else {
        set y [expr {$channel - $height}]
        set orientation MX
    }
    set core_east [microns [[[ord::get_db_block] getCoreArea] xMax]]
    set x [expr {floor(($core_east - [microns [[$bank getMaster] getWidth]]) / $site_width) * $site_width}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
    $bank setPlacementStatus FIRM
}

# every tied pin, most of them the census banks' bit masks, gets a tie
# cell of its own, so that global placement puts it beside its pin
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

# keep-out around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the channels between lanes carry wires and buffers, not logic
for {set k 0} {$k < 3} {incr k} {
    set low [expr {[lane_bottom $k] + $lane_height}]
    set blockage [odb::dbBlockage_create $block [dbu $west_strip] [dbu $low] \
        [dbu [expr {$west_strip + $lane_width}]] [dbu [expr {$low + $lane_channel}]]]
    $blockage setSoft
}

# The census engines' logic belongs in its pair channel, at its banks'
# pins; a cell left in the gap between two pairs reaches its bank over the
# bank, where TopMetal1 alone runs upright. The gaps hold no cells, repair
# buffers included.
set banks_by_y [lsort -real -index 1 [lmap bank $banks {
    list $bank [microns [[$bank getBBox] yMin]] [microns [[$bank getBBox] yMax]] [microns [[$bank getBBox] xMin]] [microns [[$bank getBBox] xMax]]
}]]
for {set k 1} {$k < 7} {incr k 2} {
    lassign [lindex $banks_by_y $k] - - below_top x0 x1
    lassign [lindex $banks_by_y [expr {$k + 1}]] - above_bottom
    odb::dbBlockage_create $block [dbu $x0] [dbu $below_top] [dbu $x1] [dbu $above_bottom]
}

# the channel east of the lanes is kept for their east pins and the buses
# that run along it
odb::dbBlockage_create $block [dbu [expr {$west_strip + $lane_width}]] 0 [dbu [expr {$west_strip + $lane_width + $census_channel}]] [dbu $die_height]

write_stage
