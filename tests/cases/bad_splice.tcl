# A routed DEF for the ECO splice in which one net carries the wires of another, so that the
# splice must find shorts. Arguments: the base DEF with every net routed, the DEF to write.
lassign $argv base bad
set channel [open $base]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]

# The wiring of two routed nets, the second taking the first's
foreach line [split [string range $text $start $end] \n] {
  if {[regexp {^\s*- (\S+)} $line - name]} {
    set current $name
    set entry($current) ""
  }
  if {[info exists current]} {
    append entry($current) $line\n
  }
}
set routed {}
foreach name [array names entry] {
  if {[string match "*+ ROUTED*" $entry($name)] && [llength $routed] < 2} {
    lappend routed $name
  }
}
lassign $routed donor taker
set wires [string range $entry($donor) [string first "+ ROUTED" $entry($donor)] end]
set head [string range $entry($taker) 0 [expr {[string first "+ ROUTED" $entry($taker)] - 1}]]
set channel [open $bad w]
puts $channel "VERSION 5.8 ;\nNETS 1 ;\n$head$wires\nEND NETS\nEND DESIGN"
close $channel
puts "$taker given the wires of $donor"
