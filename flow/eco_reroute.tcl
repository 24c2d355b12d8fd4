source [file join [file dirname [info script]] common.tcl]

# The ECO round's detailed route: every signal wire taken off, the global route's guides kept,
# and one detailed route of the whole block. The repair sessions before it leave each net with
# guides: the untouched nets keep those of the base run's global route, and each net whose pins
# changed or moved gets new ones from their incremental global route. Routing only the changed
# nets among kept wires did not converge (runs r17 and r21), while the router, given guides for
# every net, has reached no marker on this block's grid in every routed run. Since the guides
# are the base run's, the wires follow the routes that the repair was timed on.
# A database ECO step names its own placed database instead (ECO_ROUTE_INPUT, a stage in
# FLOW_DIR).
set input [expr {[info exists ::env(ECO_ROUTE_INPUT)] && $::env(ECO_ROUTE_INPUT) ne "" ?
  $::env(ECO_ROUTE_INPUT) : "eco_reslew"}]
load_stage $input 0
set block [ord::get_db_block]

# Signal nets with two pins or more
proc routed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Each of a net's cells lies under one of its guides
proc guided {net} {
  set guides [$net getGuides]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set covered 0
    foreach guide $guides {
      set g [$guide getBox]
      if {[$g xMin] <= [$box xMax] && [$g xMax] >= [$box xMin] && [$g yMin] <= [$box yMax] \
          && [$g yMax] >= [$box yMin]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

proc unguided_nets {} {
  set unguided {}
  foreach net [routed_nets] {
    if {![guided $net]} {
      lappend unguided $net
    }
  }
  return $unguided
}

# The gcell line at or before (down 1) or at or after (down 0) a coordinate
proc grid_line {lines value down} {
  set best [expr {$down ? [lindex $lines 0] : [lindex $lines end]}]
  foreach line $lines {
    if {$down && $line <= $value && $line > $best} {
      set best $line
    }
    if {!$down && $line >= $value && $line < $best} {
      set best $line
    }
  }
  return $best
}

# Each cell of the net that no guide reaches gets the guides nearest to it stretched over it, on
# the same layers, out to gcell lines.
proc extend_guides {net} {
  set grid [$::block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    set nearest ""
    set distance -1
    set covered 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      set dx [expr {max(0, max([$g xMin] - [$cell xMax], [$cell xMin] - [$g xMax]))}]
      set dy [expr {max(0, max([$g yMin] - [$cell yMax], [$cell yMin] - [$g yMax]))}]
      if {$dx == 0 && $dy == 0} {
        set covered 1
        break
      }
      if {$distance < 0 || $dx + $dy < $distance} {
        set distance [expr {$dx + $dy}]
        set nearest [list [$g xMin] [$g yMin] [$g xMax] [$g yMax]]
      }
    }
    if {$covered || $nearest eq ""} continue
    lassign $nearest x0 y0 x1 y1
    set box [odb::new_Rect \
      [grid_line $xs [expr {min($x0, [$cell xMin])}] 1] [grid_line $ys [expr {min($y0, [$cell yMin])}] 1] \
      [grid_line $xs [expr {max($x1, [$cell xMax])}] 0] [grid_line $ys [expr {max($y1, [$cell yMax])}] 0]]
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {[list [$g xMin] [$g yMin] [$g xMax] [$g yMax]] eq $nearest} {
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $box 0
      }
    }
    puts "ECO: guides of [$net getName] stretched over [[$iterm getInst] getName]"
  }
}

proc reroute_block {open} {
  # A net can keep guides that miss one of its cells when the repair's incremental global route
  # did not see the cell move: in the clean build of the head (run r26) a hold buffer that the
  # legalizer put one row below its driver kept that net's old guides (a new connection across
  # the reach of a gcell; connecting the net again in an incremental global route did not renew
  # them). The nearest guides are stretched over such a cell, as the router would patch them.
  set unguided [unguided_nets]
  if {[llength $unguided]} {
    puts "ECO: [llength $unguided] nets with a cell outside their guides, such as\
      [lmap net [lrange $unguided 0 4] {$net getName}]"
    foreach net $unguided {
      extend_guides $net
    }
    set unguided [unguided_nets]
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets with a cell outside their guides, such as\
      [lmap net [lrange $unguided 0 4] {$net getName}]"
  }
  set wires 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "ECO: $open nets without wires; $wires signal wires removed, every net under its guides;\
    routing the whole block"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set iterations {}
  if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
    set iterations [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
  }
  set drc_report [file join $::reports_dir eco_route_drc.rpt]
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 {*}$iterations

  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [llength [lsearch -all [split [read $channel] \n] *violation*]]
    close $channel
  }
  puts "ECO: the route left $markers router markers"
}

# The repair sessions took the wires off every net whose pins changed or moved. Without such a
# net the round changed nothing, and the routed layout stands as it is.
set open 0
foreach net [routed_nets] {
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open == 0} {
  puts "ECO: no net without wires, so the round changed nothing; the routed layout is kept"
} else {
  reroute_block $open
}
write_def [file join $flow_dir eco_route.def]
save_stage eco_route
