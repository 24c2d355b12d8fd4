# LEF abstract and netlists of the block
source [file join [file dirname [info script]] common.tcl]

read_db $design
require_routing "abstract"

# Each layer that holds a shape is obstructed over the whole block.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
puts "wrote $::env(HANDOFF_LEF), $::env(HANDOFF_NETLIST) and $::env(HANDOFF_PG_NETLIST)"
