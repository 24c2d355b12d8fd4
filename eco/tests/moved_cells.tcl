# A broken ECO layout for eco_count.tcl: one in fifty of the placed cells moved by a site
read_db $::env(ECO_DESIGN)
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isFiller] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend cells $inst
  }
}
set moved 0
for {set index 0} {$index < [llength $cells]} {incr index 50} {
  set inst [lindex $cells $index]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  incr moved
}
puts "moved $moved of [llength $cells] placed cells"
write_db $::env(ECO_BAD)
