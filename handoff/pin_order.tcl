# Signal pins of the block in order along each edge, as CSV
source [file join [file dirname [info script]] common.tcl]

read_db $design
set block [ord::get_db_block]
set die [$block getDieArea]

# West and east run south to north, north and south west to east.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $pins] pins; one shape each is expected"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } else {
    error "[$bterm getName] does not touch an edge of the die"
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $edge $position [$bterm getName] $direction $layer [um $x] [um $y]]
}

set text "# $::env(HANDOFF_TITLE)\n"
append text "edge,order,pin,direction,layer,x_um,y_um\n"
set counts {}
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name direction layer x y
    append text [format "%s,%d,%s,%s,%s,%.3f,%.3f\n" $edge [incr order] $name $direction $layer $x $y]
  }
  lappend counts "$edge $order"
}
write_text $::env(HANDOFF_PINS) $text
puts "[llength $rows] pins ([join $counts {, }]) in $::env(HANDOFF_PINS)"
