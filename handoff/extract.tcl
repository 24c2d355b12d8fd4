# Parasitics of the routed block
source [file join [file dirname [info script]] common.tcl]

read_db $design
if {![has_routing]} {
  error "$design has no signal routing, so there are no parasitics to extract"
}

# The technology LEF gives the cuts no resistance, so they take the platform's figures per cut
# (kohm in setRC.tcl, ohm in the database).
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
    puts [format "%s %.1f ohm a cut" $layer [expr {$resistance * 1000}]]
  }
}
close $channel

# The extraction rules hold one process corner, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF).partial
file rename -force $::env(HANDOFF_SPEF).partial $::env(HANDOFF_SPEF)
puts "wrote $::env(HANDOFF_SPEF)"
