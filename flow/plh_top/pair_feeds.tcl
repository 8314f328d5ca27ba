proc bank_box {number} {
    set inst [[ord::get_db_block] findInst u_census$number.u_sram.u_sram]
    if {$inst eq "NULL"} {
        error "no census bank $number"
    }
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Nets that reach several bank pairs, the host parser's requests and the
# lanes' census updates among them, were routed as one upright trunk over
# the banks, where TopMetal1 alone runs upright. The loads of each pair but
# the driver's own get a buffer at the west end of its channel, so that the
# trunk runs beside the column and every pair is reached along its channel.
# The repairs build new buffer trees, so this is done after each of them.
proc split_pair_nets {} {
    set block [ord::get_db_block]
    set column_west [expr {[lindex [bank_box 0] 0] - $::macro_halo}]
    set bands {}
    for {set k 0} {$k < 4} {incr k} {
        lassign [bank_box [expr {2 * $k}]] - low
        lassign [bank_box [expr {2 * $k + 1}]] - - - high
        lappend bands [list $low $high]
    }
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::pair_feed_max_loads} {
            continue
        }
        set driver ""
        set loads [dict create]
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set k -1
            if {[microns $x] >= $column_west} {
                set index 0
                foreach band $bands {
                    if {[microns $y] >= [lindex $band 0] && [microns $y] <= [lindex $band 1]} {
                        set k $index
                    }
                    incr index
                }
            }
            if {[$iterm isOutputSignal]} {
                set driver $k
            } else {
                dict lappend loads $k $iterm
            }
        }
        if {[llength [$net getBTerms]]} {
            set driver -1
        }
        if {$driver eq ""} {
            continue
        }

        # loads in another pair than the driver's, or in a pair and outside
        set others [lmap k [dict keys $loads] {expr {$k >= 0 && $k != $driver ? $k : [continue]}}]
        if {![llength $others] || ([llength [dict keys $loads]] < 2 && $driver < 0)} {
            continue
        }
        foreach k $others {
            set y [expr {([lindex $bands $k 0] + [lindex $bands $k 1]) / 2}]
            insert_buffer -buffer_cell $::pair_feed_buffer -load_pins [lmap pin [dict get $loads $k] {
                sta::db_to_sta_pin $pin
            }] -location [list [expr {$column_west - $::read_corridor - $::macro_halo}] $y] \
                -buffer_name pair_feed -net_name pair_feed
            incr split
        }
    }
    puts "pair feeds: $split buffers"
}
