yosys -import

foreach lib $::env(LIBERTY) {
    read_liberty -lib $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
hierarchy -check -top $::env(DESIGN)
flatten
write_verilog -noattr $::env(FLAT)
