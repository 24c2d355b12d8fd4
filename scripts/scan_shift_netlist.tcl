# Gate-level netlist of a stitched database, for the scan shift simulation
read_db $::env(SCAN_DESIGN)
file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog $::env(SCAN_NETLIST)
puts "netlist $::env(SCAN_NETLIST)"
