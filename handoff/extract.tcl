# Parasitics of the routed block
source [file join [file dirname [info script]] common.tcl]

read_db $design
if {![has_routing]} {
  error "$design has no signal routing, so there are no parasitics to extract"
}

# The extraction rules hold one process corner, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF).partial
file rename -force $::env(HANDOFF_SPEF).partial $::env(HANDOFF_SPEF)
puts "wrote $::env(HANDOFF_SPEF)"
