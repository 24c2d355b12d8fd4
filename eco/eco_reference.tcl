# Generic gates of the RTL as the flow's synthesis elaborates and names it, for eco_match.py
# yosys -c eco/eco_reference.tcl, with ECO_CANONICAL, ECO_KEEP and ECO_REFERENCE set

yosys -import

read_rtlil $::env(ECO_CANONICAL)
hierarchy -check -top coquille_rtr

# The probed wires are kept once flat. Kept any earlier, they changed how memories were merged
# and named, so that registers no longer matched the flow's netlist.
yosys proc
flatten
foreach wire $::env(ECO_KEEP) {
  setattr -set keep 1 coquille_rtr/w:$wire
}

set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run :fine -noabc -extra-map $extra_map
synth -top coquille_rtr -run fine: -noabc -extra-map $extra_map
chformal -remove
delete t:\$print
renames -wire
opt -purge

write_verilog -noexpr -noattr $::env(ECO_REFERENCE)
