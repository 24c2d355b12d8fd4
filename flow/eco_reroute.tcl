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
  $::env(ECO_ROUTE_INPUT) : "eco_repair"}]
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

proc reroute_block {open} {
  set unguided {}
  foreach net [routed_nets] {
    if {![guided $net]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets with a cell outside their guides, such as [lrange $unguided 0 4]"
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
