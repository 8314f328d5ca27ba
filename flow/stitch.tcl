source $::env(FLOW_DIR)/common.tcl

read_stage

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
# spare registers stay off the chains (specification, Spare cells)
set flops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $scan_masters && ![is_spare $inst] ? $inst : [continue]}
}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the edge that holds the scan pins decides the strips: each chain leaves
# that edge along one strip and comes back along the next
set inputs {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set port [$block findBTerm "scan_in\[[expr {$scan_first_bit + $c}]\]"]
    if {$port eq "NULL"} {
        error "no scan input [expr {$scan_first_bit + $c}]"
    }
    lappend inputs $port
}
lassign [pin_centre [lindex $inputs 0]] pin_x pin_y
set die [$block getDieArea]
set gaps [list [expr {$pin_x - [$die xMin]}] [expr {[$die xMax] - $pin_x}] \
    [expr {$pin_y - [$die yMin]}] [expr {[$die yMax] - $pin_y}]]
set side [lindex {west east south north} [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
if {$side in {west east}} {
    set across 1
    set along 0
} else {
    set across 0
    set along 1
}
set outward [expr {$side in {west south} ? "-increasing" : "-decreasing"}]
set inward [expr {$side in {west south} ? "-decreasing" : "-increasing"}]

set strips [expr {2 * $scan_chains}]
set places [lmap inst $flops {list $inst {*}[centre $inst]}]
set places [lsort -integer -index [expr {$across + 1}] $places]
set total [llength $places]

# a chain's tail drives its scan output, which must not share a net with a
# memory input or a clock gate enable
proc fit_tail {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} continue
        if {[$master getName] in $::memory_masters} { return 0 }
        if {[string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "GATE"} { return 0 }
    }
    return 1
}

# A strip whose flops lie on both sides of a wide gap, such as the top's
# lanes, is chained one side after the other, since ordered along the strip
# alone its chain crosses the gap at nearly every flop.
proc strip_groups {places} {
    if {![info exists ::scan_strip_gap]} {
        return [list $places]
    }
    set gap [dbu $::scan_strip_gap]
    set groups {}
    set group {}
    set previous {}
    foreach place [lsort -integer -index [expr {$::across + 1}] $places] {
        set position [lindex $place [expr {$::across + 1}]]
        if {$previous ne "" && $position - $previous > $gap} {
            lappend groups $group
            set group {}
        }
        lappend group $place
        set previous $position
    }
    lappend groups $group
    return $groups
}

set chains {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set chain {}
    foreach strip [list [expr {2 * $c}] [expr {2 * $c + 1}]] {
        set first [expr {$strip * $total / $strips}]
        set last [expr {($strip + 1) * $total / $strips - 1}]
        set order [expr {$strip % 2 ? $inward : $outward}]
        foreach group [strip_groups [lrange $places $first $last]] {
            foreach place [lsort -integer $order -index [expr {$along + 1}] $group] {
                lappend chain [lindex $place 0]
            }
        }
    }
    set tail [llength $chain]
    while {$tail > 0 && ![fit_tail [lindex $chain [expr {$tail - 1}]]]} {
        incr tail -1
    }
    if {$tail == 0} {
        error "chain $c has no flop that may end it"
    }
    set chain [concat [lreplace $chain [expr {$tail - 1}] [expr {$tail - 1}]] [list [lindex $chain [expr {$tail - 1}]]]]
    lappend chains $chain
}

proc connect_output {port net} {
    set old [$port getNet]
    if {$old eq $net} return
    $port disconnect
    if {$old ne "NULL"} {
        remove_unloaded $old
    }
    $port connect $net
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# the tie and its buffers that held a scan output low in the RTL
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![string match *buf* $master] && ![string match *tie* $master]} return
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
    odb::dbNet_destroy $net
}

for {set c 0} {$c < $scan_chains} {incr c} {
    set chain [lindex $chains $c]
    set previous [[lindex $inputs $c] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [[lindex $inputs $c] getName]]
        [lindex $inputs $c] connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    connect_output [$block findBTerm "scan_out\[[expr {$scan_first_bit + $c}]\]"] $previous
    puts "chain $c: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# the chains of hardened blocks run on to the ports of their own bits
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_out\[0\]"] eq "NULL"} continue
    if {![regexp {(\d+)$} [$inst getName] -> k]} {
        error "no block number in [$inst getName]"
    }
    for {set i 0} {[set pin [$inst findITerm "scan_out\[$i\]"]] ne "NULL"} {incr i} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out_$i"]
            $pin connect $net
        }
        set bit [expr {$k * $block_scan_chains + $i}]
        connect_output [$block findBTerm "scan_out\[$bit\]"] $net
    }
    puts "[$inst getName]: chains on scan_out [expr {$k * $block_scan_chains}] to [expr {$k * $block_scan_chains + $i - 1}]"
}

write_stage
