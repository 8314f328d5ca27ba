source $::env(FLOW_DIR)/common.tcl

read_stage

set block [ord::get_db_block]
set table [port_table $::env(SPEC) $::env(DESIGN)]

# ports in the order of the port tables, grouped by edge
set groups {}
foreach {name edge} $table {
    set ports [lsort -unique -dictionary [lmap port [get_ports -quiet [list $name "$name\\\[*\\\]"]] {
        get_full_name $port
    }]]
    if {![llength $ports]} {
        error "port $name of the port tables is not in the design"
    }
    if {![dict exists $pin_edges $edge]} {
        error "no place is set for the edge '$edge' of $name"
    }
    dict lappend groups $edge {*}$ports
}

set placed [concat {*}[dict values $groups]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no row in the port tables"
    }
}

# spread each group evenly over its span, on the tracks
dict for {edge names} $groups {
    lassign [dict get $pin_edges $edge] side low high
    set layer [dict get $pin_layers $side]
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    if {$side in {west east}} {
        set pitch 0.42
        set x [expr {$side eq "west" ? 0.0 : $die_width}]
    } else {
        set pitch 0.48
        set y [expr {$side eq "south" ? 0.0 : $die_height}]
    }
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {round(($low + ($i + 0.5) * $step) / $pitch) * $pitch}]
        if {$side in {west east}} {
            set y $along
        } else {
            set x $along
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

write_stage
