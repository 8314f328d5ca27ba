# the capture buffer at the north edge, in the middle, pins facing down
set buffers [lmap inst $macros {expr {[[$inst getMaster] getName] eq $capture_master ? $inst : [continue]}}]
if {[llength $buffers] != 1} {
    fault "expected one capture buffer, found [llength $buffers]"
}
foreach buffer $buffers {
    set box [$buffer getBBox]
    if {[$buffer getOrient] ne "R0"} {
        fault "capture buffer in [$buffer getOrient], its pins do not face down"
    }
    if {[$box yMax] != [$die yMax] - [dbu $core_margin]} {
        fault "capture buffer is not at the north edge"
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {abs($middle - [$die xMax] / 2.0) > 0.01 * [$die dx]} {
        fault "capture buffer is not in the middle"
    }
}
