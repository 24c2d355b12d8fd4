# Constraints as the timer holds them after reading a file, at the slow corner
source [file join [file dirname [info script]] common.tcl]

foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $design
set ::clock_tree_built [has_routing]
read_constraints $::env(HANDOFF_SDC)

# The sign-off helper propagates the clocks of a built tree while it reads the port budgets,
# which a standalone file leaves to its reader.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $::env(HANDOFF_EFFECTIVE)
puts "wrote $::env(HANDOFF_EFFECTIVE)"
