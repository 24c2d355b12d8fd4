source [file join [file dirname [info script]] common.tcl]

# The routed layout. In the mode that routes the whole block again (ECO_ROUTE_MODE = reroute,
# flow/eco_reroute.tcl) it is the route session's database. In the mode that routes in passes,
# the nets that those passes routed are spliced into the unrouted layout.
set eco_route_mode [expr {[info exists ::env(ECO_ROUTE_MODE)] ? $::env(ECO_ROUTE_MODE) : "reroute"}]
if {$eco_route_mode eq "reroute"} {
  load_stage eco_route 0
  set block [ord::get_db_block]
} elseif {$eco_route_mode eq "passes"} {
  # The unrouted layout, the last repair session's DEF unless an ECO step names its own
  set eco_route_input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "eco_reslew.def"}]

  source [file join [file dirname [info script]] def_nets.tcl]

  # The repair sessions' layout, with the nets that the ECO routed spliced in from eco_route.def.
  # Every other net keeps its wires exactly as the base run left them.
  lassign [read_def_nets [file join $flow_dir $eco_route_input]] before title nets after
  lassign [read_def_nets [file join $flow_dir eco_route.def]] - - routed -
  set spliced 0
  dict for {name entry} $routed {
    if {![dict exists $nets $name]} {
      error "net $name of eco_route.def is not in $eco_route_input"
    }
    dict set nets $name $entry
    incr spliced
  }
  set def [file join $flow_dir eco_spliced.def]
  write_def_nets $def $before $title $nets $after
  set routed_names [dict map {name entry} $routed {list}]
  unset nets routed before after
  puts "ECO: $spliced nets spliced from the routed DEF"

  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]

  # Every signal net with two pins or more has wires
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] nets without wires, such as [lrange $open 0 4]"
  }

  # Shorts between the spliced wires and the kept ones. The router saw the kept wires only near
  # the nets that it routed, so a detour farther out could cross one. Metal segments only, by
  # 2 um bin.
  proc wire_rects {net} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return $rects
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    return $rects
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set spliced_nets {}
  foreach name [dict keys $routed_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "spliced net $name is not in the layout"
    }
    dict set spliced_nets [$net getName] $net
  }
  set spliced_rects {}
  dict for {name net} $spliced_nets {
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          dict lappend spliced_rects $layer,$bx,$by [list $x0 $y0 $x1 $y1 [$net getName]]
        }
      }
    }
  }
  set shorts {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $spliced_nets [$net getName]]} continue
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $spliced_rects $layer,$bx,$by]} continue
          foreach other [dict get $spliced_rects $layer,$bx,$by] {
            lassign $other a b c d name
            if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
              lappend shorts "[$net getName] and $name on $layer at ([expr {$a / double($dbu)}], [expr {$b / double($dbu)}])"
            }
          }
        }
      }
    }
  }
  if {[llength $shorts]} {
    error "[llength [lsort -unique $shorts]] shorts between spliced and kept wires, such as\n  [join [lrange [lsort -unique $shorts] 0 4] "\n  "]"
  }
  puts "ECO: no short between the [dict size $spliced_nets] spliced nets and the kept wires"
} else {
  error "ECO_ROUTE_MODE is $eco_route_mode, neither reroute nor passes"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies
write_def [file join $flow_dir eco.def]
save_stage eco

# The wires for flow/corner_timing.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $flow_dir eco.spef]
