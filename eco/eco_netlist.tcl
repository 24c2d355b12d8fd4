# Gate-level netlist of a layout, for eco_match.py
read_db $::env(ECO_DESIGN)
write_verilog $::env(ECO_NETLIST)
