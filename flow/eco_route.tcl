source [file join [file dirname [info script]] common.tcl]

# A plain detailed_route on the routed block rips up and routes every net again: track
# assignment took all 545,646 vertical wires and the first iteration passed 14 GB within two
# minutes. So only the nets without wires are routed here. Other signal nets near them are
# made special, with their wires copied as special shapes, and the router takes them as fixed
# obstacles. Nets farther away lose their wires in this session alone, since flow/eco.tcl
# takes every net but the routed ones from the repair stage's DEF. The session starts from
# the slew session's DEF, because signoff's notes on closing (ECOs) report a crash from an .odb.
# A database ECO step names its own placed DEF instead (ECO_ROUTE_INPUT, in FLOW_DIR).
set eco_route_input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "eco_slew.def"}]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def [file join $flow_dir $eco_route_input]
set block [ord::get_db_block]

proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

proc release_net {net} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}

# The 10 um bins that a net's pins span, grown by a margin
proc net_bins {net margin} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set bins {}
  if {![llength $xs]} {
    return $bins
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  for {set bx [expr {([lindex $xs 0] - $margin) / $::bin}]} {$bx <= ([lindex $xs end] + $margin) / $::bin} {incr bx} {
    for {set by [expr {([lindex $ys 0] - $margin) / $::bin}]} {$by <= ([lindex $ys end] + $margin) / $::bin} {incr by} {
      lappend bins $bx,$by
    }
  }
  return $bins
}

# Bins near the open nets: their pins' span grown by 10 um. A net is held when its own span,
# grown by 2 um, meets one of them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set near {}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  incr open
  foreach key [net_bins $net [expr {10 * $dbu}]] {
    dict set near $key 1
  }
}

set held 0
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set close 0
  foreach key [net_bins $net [expr {2 * $dbu}]] {
    if {[dict exists $near $key]} {
      set close 1
      break
    }
  }
  if {$close} {
    hold_net $net
    incr held
  } else {
    odb::dbWire_destroy $wire
    $net setSpecial
    incr dropped
  }
}
puts "ECO: $open nets to route; $held nets near them held as special, $dropped farther ones left out"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Guides for the open nets. The held wires already take their share of each layer.
set route_log [file join $reports_dir eco_route.txt]
set drc_report [file join $reports_dir eco_drc.rpt]
proc route_open_nets {} {
  global_route -allow_congestion -congestion_report_file [file join $::reports_dir eco_congestion.rpt]
  file delete $::drc_report
  tee -file $::route_log [list detailed_route -output_drc $::drc_report -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
}

# Held signal nets named in some lines of a report
proc held_nets_in {file pattern} {
  set channel [open $file]
  set lines [lsearch -all -inline [split [read $channel] \n] $pattern]
  close $channel
  set nets {}
  foreach word [regexp -all -inline {[^\s'"(),]+} [join $lines]] {
    regsub {^net:} [string trimright $word .:] {} word
    set net [$::block findNet $word]
    set slash [string last / $word]
    if {$net eq "NULL" && $slash > 0} {
      set inst [$::block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getSWires]] && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# A held net can block a new cell's pin, and the router then stops with DRT-1231 (a pin without
# an access point), as it did on untouched nets of a routed block. Held nets named there are
# released, lose their wires, and the route starts again.
for {set round 1} {1} {incr round} {
  if {[catch route_open_nets message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked [held_nets_in $route_log *DRT-1231*]
    set cause "DRT-1231"
  } else {
    # A second detailed_route in this session stopped on DRT-0218 (guide not connected to
    # design) on nets that the first had routed (r21), so markers left after the route are
    # only reported.
    if {[file exists $drc_report]} {
      set channel [open $drc_report]
      set markers [llength [lsearch -all [split [read $channel] \n] *violation*]]
      close $channel
      puts "ECO: $markers router markers left after $::env(ECO_ROUTE_ITERATIONS) iterations, on\
        [llength [held_nets_in $drc_report *srcs*]] held nets"
    }
    break
  }
  if {![llength $blocked]} {
    error "DRT-1231 named no held net"
  }
  if {$round >= $::env(ECO_ROUTE_ROUNDS)} {
    error "DRT-1231 on [llength $blocked] held nets after $round rounds"
  }
  foreach net $blocked {
    release_net $net
  }
  puts "ECO: $cause on [llength $blocked] held nets, released and routed again"
}

# Only the routed nets are taken from this DEF (see flow/eco.tcl)
write_def [file join $flow_dir eco_route.def]
save_stage eco_route
