source $::env(FLOW_DIR)/common.tcl

read_stage

set db [ord::get_db]
set block [ord::get_db_block]

# every flop becomes its muxed-scan twin, with the same name and connections
set twins $scan_twins
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
}
puts "scan flops: $swapped"

# any other register would be left off the chains
set scan_masters [dict values $twins]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$master getName] ni $scan_masters && ![string match *lgcp* [$master getName]]} {
        error "register [$inst getName] ([$master getName]) has no scan twin"
    }
}

write_stage
