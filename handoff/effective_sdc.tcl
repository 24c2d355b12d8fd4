# Constraints as the timer holds them after reading a file, at the slow corner
source [file join [file dirname [info script]] common.tcl]

foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $design
set ::clock_tree_built [has_routing]
read_constraints $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_EFFECTIVE)
puts "wrote $::env(HANDOFF_EFFECTIVE)"
