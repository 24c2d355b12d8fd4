# Shared steps of the database ECOs

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
set eco_added {}
set eco_swapped [dict create]

# Layout, and the probe table that eco_match.py wrote for it
proc eco_load {} {
  # The libraries come before the layout, so that eco_hold can time the step's edits.
  read_libraries
  read_db $::env(ECO_INPUT)
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]

  # The routed base is filled to the last site, so the fill goes before any cell is placed.
  # flow/eco.tcl fills the layout again once it is routed.
  remove_fillers

  # An incremental global route over the edits, so that each net whose pins change or move gets
  # guides of its own and every other net keeps the base's (flow/eco_reroute.tcl routes on them)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # ODB escapes the brackets in names; the probe table and the RTL write them plain
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set ::inst_named($name) $inst
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} $name -> register]} {
      set ::register_named($register) $inst
    }
  }
  foreach net [$::block getNets] {
    set ::net_named([string map {\\ {}} [$net getName]]) $net
  }

  set ::probes {}
  set channel [open $::env(ECO_PROBES)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 3} {
      dict set ::probes [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel

  # Before any edit: every placed cell's place, and each net's pins, to tell what must be routed again
  foreach inst [$::block getInsts] {
    set ::place_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set ::pins_before([$net getName]) [eco_net_pins $net]
    }
  }
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_register {name} {
  if {![info exists ::register_named($name)]} {
    error "no register $name in [file tail $::env(ECO_INPUT)]"
  }
  return $::register_named($name)
}

proc eco_net {name} {
  if {![info exists ::net_named($name)]} {
    error "no net $name in [file tail $::env(ECO_INPUT)]"
  }
  return $::net_named($name)
}

# A probe is a net and its sense, or two nets that one new gate combines.
proc eco_probe {name} {
  if {![dict exists $::probes $name]} {
    error "the probe table has no $name"
  }
  set entry [dict get $::probes $name]
  if {[llength $entry] == 2} {
    lassign $entry net polarity
    return [list [eco_net $net] $polarity]
  }
  lassign $entry first first_sense operator second second_sense
  set gate [dict get {and,+,+ AND2x2 and,-,- NOR2x1 or,+,+ OR2x2 or,-,- NAND2x1} "$operator,$first_sense,$second_sense"]
  set inst [odb::dbInst_create $::block [$::db findMaster ${gate}_ASAP7_75t_L] "probe_[string map {[ _ ] _ . _} $name]"]
  lappend ::eco_added $inst
  [$inst findITerm A] connect [eco_net $first]
  [$inst findITerm B] connect [eco_net $second]
  set driver [eco_driver [eco_net $first]]
  if {$driver ne ""} {
    # starts on its first input's driver, as a new flop does on its neighbour (eco_flop)
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
  }
  set output [odb::dbNet_create $::block "[$inst getName]_Y"]
  [$inst findITerm Y] connect $output
  dict set ::probes $name [list [$output getName] +]
  set ::net_named([$output getName]) $output
  return [list $output +]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no connected port $name"
  }
  return [$bterm getNet]
}

# Scan links that leave a net, through the buffers that repair put in: each is an SI pin or a
# scan_out port, with the net it hangs on
proc eco_scan_leaves {net} {
  set leaves {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend leaves [list $bterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend leaves [list $iterm $net]
    } elseif {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      set output [[$cell findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[eco_scan_leaves $output]
      }
    }
  }
  return $leaves
}

# Loads of a net that lead to scan links alone: an SI pin, or a buffer whose whole fanout ends
# in scan links (the hold buffers that repair put on a link). A buffer with other loads is passed
# through to the links behind it, which then leave it.
proc eco_scan_entries {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend entries $iterm
    } elseif {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      set output [[$cell findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[eco_scan_only $output]} {
        lappend entries $iterm
      } else {
        lappend entries {*}[lmap leaf [eco_scan_leaves $output] {lindex $leaf 0}]
      }
    }
  }
  return $entries
}

proc eco_scan_only {net} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      return 0
    }
    set output [[$cell findITerm Y] getNet]
    if {$output eq "NULL" || ![eco_scan_only $output]} {
      return 0
    }
  }
  return 1
}

# The driver of a net moves to a new net, which the patch reads; the old net, with every load,
# is then driven by the patch. A scan link that the net carried moves with the driver, hold
# buffers and all, so that the chain does not pass through the patch. On r28's base the links
# moved without their buffers, and sign-off read hold at -54.0 ps at FF on two of them.
proc eco_take_net {net tag} {
  set raw [odb::dbNet_create $::block "${tag}_[$net getName]_base"]
  set leaves [lmap entry [eco_scan_entries $net] {list $entry}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "net [$net getName] has no driving cell"
  }
  $driver disconnect
  $driver connect $raw
  foreach leaf $leaves {
    set pin [lindex $leaf 0]
    $pin disconnect
    $pin connect $raw
  }
  return $raw
}

# A register's next state: its D pin leaves the base's net, which the patch reads.
proc eco_take_pin {inst pin tag} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  set new [odb::dbNet_create $::block "${tag}_[$net getName]_$pin"]
  $iterm connect $new
  return [list $net $new]
}

# The complement of a single-load net's driving gate, so that a patch can read the net inverted
# without an inverter: AND2 becomes NAND2, AO21 becomes AOI21 and so on. The gate keeps its place
# (eco_settle_swaps); where the kit has no complement, or the net has other loads, nothing changes.
# A hold buffer of the base (the resizer names them holdN) is never turned: as an inverter it
# would lose the delay that its path's hold needs (run e03 turned hold35200 from BUFx2 to INVx1),
# so its net is read through an inverter in the patch.
set eco_complements {AND2 NAND2 NAND2 AND2 AND3 NAND3 NAND3 AND3 OR2 NOR2 NOR2 OR2 OR3 NOR3 NOR3 OR3
  AO21 AOI21 AOI21 AO21 AO22 AOI22 AOI22 AO22 AO211 AOI211 AOI211 AO211 AO221 AOI221 AOI221 AO221
  OA21 OAI21 OAI21 OA21 OA22 OAI22 OAI22 OA22 XOR2 XNOR2 XNOR2 XOR2 BUF INV INV BUF}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_complement {net} {
  set driver [eco_driver $net]
  if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return
  }
  if {[regexp {^hold[0-9]+$} [$driver getName]]} {
    return
  }
  set old [$driver getMaster]
  if {![regexp {^([A-Z]+[0-9]*)x[0-9a-z]+_ASAP7_75t_(\w+)$} [$old getName] -> family flavor]
      || ![dict exists $::eco_complements $family]} {
    return
  }
  set other [dict get $::eco_complements $family]
  foreach size {x1 x2 x3 x4} {
    set master [$::db findMaster ${other}${size}_ASAP7_75t_$flavor]
    if {$master ne "NULL" && [$driver swapMaster $master]} {
      dict set ::eco_swapped $driver [list $old [$driver getLocation] [$driver getOrient]]
      return
    }
  }
}

# A turned gate that no longer fits where it stood is turned back, so that no cell of the start
# layout moves; its net is then read through an inverter in the patch.
proc eco_settle_swaps {} {
  # A gate turned back may find its old place taken by a wider neighbour that stayed, so the
  # legalization is repeated until no turned gate moves.
  for {set pass 0} {$pass < 4} {incr pass} {
    set locked {}
    foreach inst [$::block getInsts] {
      if {![dict exists $::eco_swapped $inst] && $inst ni $::eco_added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set reverted 0
    dict for {inst before} $::eco_swapped {
      lassign $before master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        # the orient first: setting it moves the cell's box about its origin
        $inst swapMaster $master
        $inst setOrient $orient
        $inst setLocation {*}$location
        dict unset ::eco_swapped $inst
        incr reverted
      }
    }
    if {$reverted == 0} {
      puts "[dict size $::eco_swapped] gates turned to their complement in place"
      return
    }
  }
  error "gates turned to their complement still move after $pass passes"
}

# 1 where a net is read inverted because its driver was turned
proc eco_turned {net} {
  return [dict exists $::eco_swapped [eco_driver $net]]
}

# A new register by its RTL name, on the clock leaf of a neighbouring register. A scan flop joins
# that neighbour's chain right after it; a synchronizer stage stays out of the chains, as the
# flow keeps them.
proc eco_flop {name neighbour scanned} {
  regexp {_ASAP7_75t_(\w+)$} [[$neighbour getMaster] getName] -> flavor
  set cell [expr {$scanned ? "SDFHx1_ASAP7_75t_$flavor" : "DFFHQNx1_ASAP7_75t_$flavor"}]
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] [string map {[ \\[ ] \\]} $name]]
  lappend ::eco_added $inst
  [$inst findITerm CLK] connect [eco_pin_net $neighbour CLK]

  # The legalizer in eco_settle_swaps takes unplaced cells as well, from the origin, where the
  # routed base has no free site. So the flop starts on its neighbour's place until eco_place.
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED

  set output [odb::dbNet_create $::block "[$inst getName]_QN"]
  [$inst findITerm QN] connect $output
  if {$scanned} {
    eco_stitch $inst $neighbour
  }
  return $inst
}

proc eco_stitch {inst neighbour} {
  if {![string match SDFH* [[$neighbour getMaster] getName]]} {
    error "[$neighbour getName] is no scan flop"
  }
  set leaves [eco_scan_leaves [eco_pin_net $neighbour QN]]
  if {[llength $leaves] != 1} {
    error "[$neighbour getName] leads to [llength $leaves] scan inputs"
  }
  lassign [lindex $leaves 0] next chain
  $next disconnect
  $next connect [eco_pin_net $inst QN]
  [$inst findITerm SI] connect $chain
  [$inst findITerm SE] connect [eco_port_net scan_en]
}

# The patch, mapped by yosys with the parameters given, then copied into the layout. Inputs are
# nets of the layout; an output either drives a net taken over from its old driver or feeds a
# pin. Gates whose outputs reach no bound output are not copied.
proc eco_patch {tag top parameters inputs outputs} {
  set folder [file dirname $::env(ECO_OUTPUT)]
  set mapped [file join $folder ${tag}_patch.blif]
  set ::env(ECO_PATCH) [file join $::eco_dir $top.v]
  set ::env(ECO_TOP) $top
  set ::env(ECO_PARAMETERS) $parameters
  set ::env(ECO_MAPPED) $mapped
  exec yosys -q -c [file join $::eco_dir eco_patch.tcl] > [file join $folder ${tag}_patch.log]

  set channel [open $mapped]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set gates {}
  set ports {}
  set renamed [dict create]
  foreach line [split $text \n] {
    switch -- [lindex $line 0] {
      .inputs - .outputs {
        lappend ports {*}[lrange $line 1 end]
      }
      .subckt {
        lappend gates [lrange $line 1 end]
      }
      .conn - .names {
        # An output that yosys wrote as an alias of an inner gate's net is driven by that gate.
        lassign [lrange $line 1 end] source target
        if {[lindex $line 0] eq ".conn" && [dict exists $outputs $target] && $source ni $ports} {
          dict set renamed $source $target
          continue
        }
        foreach port [lrange $line 1 end] {
          if {[dict exists $outputs $port]} {
            error "the mapped patch drives $port by a bare connection or a constant: $line"
          }
        }
      }
    }
  }
  set gates [lmap gate $gates {
    lmap pin $gate {
      lassign [split $pin =] mterm port
      expr {[dict exists $renamed $port] ? "$mterm=[dict get $renamed $port]" : $pin}
    }
  }]

  # sweep back from the bound outputs; every kit gate drives Y
  set live [dict create]
  foreach port [dict keys $outputs] {
    dict set live $port 1
  }
  set kept {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate $gates {
      if {$gate in $kept} continue
      set driven ""
      foreach pin [lrange $gate 1 end] {
        lassign [split $pin =] mterm port
        if {$mterm eq "Y"} {
          set driven $port
        }
      }
      if {[dict exists $live $driven]} {
        lappend kept $gate
        foreach pin [lrange $gate 1 end] {
          dict set live [lindex [split $pin =] 1] 1
        }
        set changed 1
      }
    }
  }

  set nets {}
  dict for {port net} $inputs {
    dict set nets $port $net
  }
  dict for {port target} $outputs {
    lassign $target kind object
    if {$kind eq "net"} {
      dict set nets $port $object
    } else {
      dict set nets $port [odb::dbNet_create $::block "${tag}_[string map {[ _ ] {}} $port]"]
      $object connect [dict get $nets $port]
    }
  }
  set count 0
  foreach gate $kept {
    set inst [odb::dbInst_create $::block [$::db findMaster [lindex $gate 0]] "${tag}_[incr count]"]
    lappend ::eco_added $inst
    foreach pin [lrange $gate 1 end] {
      lassign [split $pin =] mterm port
      if {![dict exists $nets $port]} {
        if {$port in $ports} {
          error "patch port $port is not bound"
        }
        dict set nets $port [odb::dbNet_create $::block "${tag}_net_[dict size $nets]"]
      }
      [$inst findITerm $mterm] connect [dict get $nets $port]
    }
  }
  puts "$tag: [llength $kept] gates of [llength $gates] mapped"
}

# Each new cell goes to the mean place of the cells it connects to, new ones once they are placed.
proc eco_place {} {
  set pending $::eco_added
  for {set pass 0} {$pass < 4 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        lappend waiting $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set pending $waiting
  }
  if {[llength $pending]} {
    error "[llength $pending] new cells connect to nothing placed, such as [[lindex $pending 0] getName]"
  }
  eco_legalize
}

# Every cell of the start layout is locked, so that only new cells are legalized.
proc eco_legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::eco_added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $locked {
    set name [$inst getName]
    lassign $::place_before($name) master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "$name of the start layout moved"
    }
  }
}

# Hold of what the step joined. Each data or scan input of a flop whose net the step changed is
# timed at both corners on placement estimates. Run e06 read ECO 2's paths from cut_registered into
# the new trunc_flag flops at -29.2 ps at FF, since the bank's gated clock reaches the flags about
# 70 ps after the launching registers, and a taken scan link at -54.0 ps. Such a pin gets delay
# buffers (ECO_HOLD_CELL) in front of it, beside its flop, until its hold slack reaches
# ECO_HOLD_MARGIN at both corners, as long as its setup slack at the slow corner keeps
# ECO_HOLD_SETUP_GUARD and the ECO stays within its cell limit. Slacks are in ps, as the
# constraints give them.
proc eco_hold_slack {pin delay} {
  set worst 1e9
  foreach corner {slow fast} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc eco_hold_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} continue
    foreach name {D SI} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[info exists ::pins_before([$net getName])] && $::pins_before([$net getName]) eq [eco_net_pins $net]} continue
      lappend pins $iterm
    }
  }
  return $pins
}

proc eco_hold {tag} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_parasitics hold
  set margin $::env(ECO_HOLD_MARGIN)
  set guard $::env(ECO_HOLD_SETUP_GUARD)
  set master [$::db findMaster $::env(ECO_HOLD_CELL)]
  if {$master eq "NULL"} {
    error "no cell $::env(ECO_HOLD_CELL)"
  }
  set budget [expr {$::env(ECO_CELL_LIMIT) - [llength $::eco_added]}]
  set pins [eco_hold_pins]
  set added 0
  set short {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    set short {}
    foreach iterm $pins {
      set inst [$iterm getInst]
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==[[$iterm getMTerm] getName]"]
      set hold [eco_hold_slack $pin min]
      if {$hold >= $margin} continue
      set setup [eco_hold_slack $pin max]
      if {$setup < $guard || $added >= $budget} {
        lappend short [list [$inst getName]/[[$iterm getMTerm] getName] $hold $setup]
        continue
      }
      set buffer [odb::dbInst_create $::block $master "${tag}_hold_$added"]
      set output [odb::dbNet_create $::block "${tag}_hold_net_$added"]
      set net [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend ::eco_added $buffer
      incr added
      incr inserted
    }
    puts "$tag: hold round $round, [llength $pins] changed flop inputs, $inserted buffers added"
    if {!$inserted} break
  }
  foreach item $short {
    lassign $item name hold setup
    puts [format "%s: hold at %s left at %.1f ps (setup %.1f ps, %d of %d cells left)" $tag $name $hold $setup       [expr {$budget - $added}] $::env(ECO_CELL_LIMIT)]
  }
  if {$added} {
    eco_legalize
  }
  estimate_parasitics -placement
  set worst 1e9
  foreach iterm $pins {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name==[[$iterm getMTerm] getName]"]
    set worst [expr {min($worst, [eco_hold_slack $pin min])}]
  }
  puts [format "%s: %d hold buffers, worst hold of the changed flop inputs %.1f ps on placement estimates"     $tag $added $worst]
}

# Nets whose pins changed or whose cells moved or were turned lose their wires, so that the
# layout written is the unrouted input of flow/eco_route.tcl.
proc eco_clear_wires {tag} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists ::pins_before($name)] || $::pins_before($name) ne [eco_net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::place_before($name)]
        && $::place_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set wires 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "$tag: [dict size $changed] nets changed, $wires wires removed"
}

proc eco_write {} {
  global_route -end_incremental
  global_connect
  check_placement -verbose
  set output $::env(ECO_OUTPUT)
  write_def [file rootname $output].def
  write_db $output.partial
  file rename -force $output.partial $output
}
