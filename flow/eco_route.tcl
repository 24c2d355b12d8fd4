source [file join [file dirname [info script]] common.tcl]

# A plain detailed_route on the routed block rips up and routes every net again: track
# assignment took all 545,646 vertical wires and the first iteration passed 14 GB within two
# minutes. So only the nets without wires are routed here. Other signal nets near them are
# made special, with their wires copied as special shapes, and the router takes them as fixed
# obstacles. Nets farther away lose their wires in this session alone, since flow/eco.tcl
# takes every net but the routed ones from the repair stage's DEF. The session starts from
# the last repair session's DEF, because signoff's notes on closing (ECOs) report a crash from an .odb.
# A database ECO step names its own placed DEF instead (ECO_ROUTE_INPUT, in FLOW_DIR).
# The route runs in passes, each a session of its own (ECO_ROUTE_PASS), since the router
# stopped with DRT-0218 on a second route in one session (r21). A pass after the first starts
# from the layout that the one before it left, with the nets named in its markers unrouted.
source [file join [file dirname [info script]] def_nets.tcl]
set eco_route_input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "eco_reslew.def"}]
set pass $::env(ECO_ROUTE_PASS)
set pass_input [expr {$pass == 1 ? $eco_route_input : "eco_route_in$pass.def"}]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def [file join $flow_dir $pass_input]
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
set open_names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  incr open
  dict set open_names [string map {\\ {}} [$net getName]] 1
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
puts "ECO: pass $pass, $open nets to route; $held nets near them held as special, $dropped farther ones left out"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Guides for the open nets. The held wires already take their share of each layer.
set route_log [file join $reports_dir eco_route_$pass.txt]
set drc_report [file join $reports_dir eco_drc_$pass.rpt]
proc route_open_nets {} {
  global_route -allow_congestion -congestion_report_file [file join $::reports_dir eco_congestion.rpt]
  file delete $::drc_report
  tee -file $::route_log [list detailed_route -output_drc $::drc_report -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
}

# Signal nets named in some lines of a report, held ones only or all
proc held_nets_in {file pattern {held_only 1}} {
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
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
    if {!$held_only || ([$net isSpecial] && [llength [$net getSWires]])} {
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

# Markers left after this pass, and the nets named in them
set markers 0
set released {}
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [llength [lsearch -all [split [read $channel] \n] *violation*]]
  close $channel
  foreach net [held_nets_in $drc_report *srcs* 0] {
    lappend released [string map {\\ {}} [$net getName]]
  }
}

# The nets routed so far, in eco_route.def, which flow/eco.tcl splices into the unrouted layout.
# A net routed again in a later pass takes that pass's wires.
set pass_def [file join $flow_dir eco_route_pass$pass.def]
write_def $pass_def
lassign [read_def_nets $pass_def] - - pass_nets -
set routed {}
set routed_file [file join $flow_dir eco_route.def]
if {$pass > 1} {
  lassign [read_def_nets $routed_file] - - routed -
}
set taken 0
dict for {name entry} $pass_nets {
  if {[dict exists $open_names [string map {\\ {}} $name]]} {
    dict set routed $name $entry
    incr taken
  }
}
if {$taken != $open} {
  error "pass $pass routed $open nets, but its DEF holds $taken of them"
}
write_def_nets $routed_file "ECO routed nets\n" "NETS [dict size $routed] ;\n" $routed "END NETS\n"
puts "ECO: pass $pass left $markers router markers on [llength $released] nets;\
  [dict size $routed] nets routed in all"

if {$markers == 0 || $pass >= $::env(ECO_ROUTE_PASSES)} {
  save_stage eco_route
} else {
  # Next pass: this pass's input with its routed nets, and the nets under markers unrouted
  lassign [read_def_nets [file join $flow_dir $pass_input]] before title nets after
  dict for {name entry} $routed {
    dict set nets $name $entry
  }
  set names {}
  dict for {name entry} $nets {
    dict set names [string map {\\ {}} $name] $name
  }
  foreach name $released {
    if {![dict exists $names $name]} {
      error "net $name under a marker is not in $pass_input"
    }
    set key [dict get $names $name]
    dict set nets $key [strip_wires [dict get $nets $key]]
  }
  write_def_nets [file join $flow_dir eco_route_in[expr {$pass + 1}].def] $before $title $nets $after
}
