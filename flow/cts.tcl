source $::env(FLOW_DIR)/common.tcl

read_corners
read_def $::env(STAGE_IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $layout_dont_use
keep_planned_cells
set_routing_layers -signal $signal_layers

# Each clock gate moves to the centre of the registers that it clocks, so
# that its tree starts among them. Placed by their data, gates stood up to
# 376 um from that centre in the lane.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        set box [$load getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "clock gate [$inst getName] clocks nothing"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement
check_placement
estimate_parasitics -placement

# Clusters of at most 8 sinks, because the kit's Liberty limits every
# fanout to 8, clock nets too. The leaves aim at 120 ps at the registers,
# within sign-off's 150 ps at typical, since at the libraries' own 84 ps
# they took size-8 and size-16 buffers for 8 pins. Buffers stand up to
# 300 um apart: at 160 um the lane's tree was 18 to 22 cells deep, most of
# them repeaters on its trunk, and at 300 um it is 12 to 14.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew {*}$cts_options
report_clock_skew -digits 3

# Where a level sets clock_entry_cell (the top), the clock pin drives one
# buffer of that cell at the pin, and it drives the tree's root. The tree
# builder places the root where its first level balances, which in one
# placement of the top stood 450 um from the pin: the chip's driver then
# drove that wire, and the block's timing model, written without the
# chip's driver, read the clock up to 0.012 ns off flat timing.
if {[info exists clock_entry_cell]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $clock_entry_cell]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [get_full_name $source]
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"]
            if {[llength $loads] == 0} {
                error "clock port $port drives nothing"
            }
            set box [[$block findBTerm $port] getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            set entry [insert_buffer -buffer_cell $clock_entry_cell -load_pins $loads \
                -location [list [microns $x] [microns $y]] -buffer_name clock_entry -net_name clock_entry]
            set_dont_touch $entry
            puts "clock entry buffer at $port: [get_full_name $entry] before [llength $loads] loads"
        }
    }
}

# budgets from the mean arrival of the tree
read_clocked_sdc
estimate_parasitics -placement

# The SRAMs' inputs keep a larger hold margin than the registers, since a
# margin of the registers' size has left hold misses into IHP's SRAMs at
# sign-off. It is set here as uncertainty on their clock pins, not in the SDC.
foreach pin [get_pins -quiet $sram_clock_pins] {
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $pin
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

estimate_parasitics -placement
report_corners cts
report_units $::env(REPORTS)/units_cts.rpt

write_stage
write_verilog $::env(STAGE_NETLIST)
