source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Routed layout, timed on its own extraction first. extract_parasitics does not annotate the
# timer, so the wires go through a SPEF.
load_stage route 0
read_libraries
set_parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $flow_dir eco_before.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints_for_repair slow
report_timing_summary eco_before

# Connectivity and placement before the repair, to find the nets that must be routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extraction. The resizer has no estimate for a net that it builds, so its path
# buffering fails (RSZ-0075) and setup is mended by sizing; an estimate from global routes of
# the routed layout stopped repair_design (RSZ-0074). The round is for the last violations.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

repair_design
set ::sta_crpr_enabled 0
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
set ::sta_crpr_enabled 1

# Output hold counts from the slow corner's mean here, 100 ps late for the fast corner, so
# output paths are left out rather than padded for nothing.
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_path_exceptions -hold -to [all_outputs]

# Legalize with the untouched cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that lose their wires: every net whose pins changed, every net on a new, resized or moved
# cell, and every net whose wires on the lower layers cross such a cell. r10 kept the last kind,
# and the new buffers in the fillers' gaps sat under their M1 and M2 wires: 1.77 million markers.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)] || $cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $inst
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

# Cell boxes by 5 um bin, grown by one M2 pitch
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set margin [expr {round(0.144 * $dbu)}]
set boxes {}
foreach inst $moved {
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set bx [expr {[lindex $rect 0] / $bin}]} {$bx <= [lindex $rect 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $rect 1] / $bin}]} {$by <= [lindex $rect 3] / $bin} {incr by} {
      dict lappend boxes $bx,$by $rect
    }
  }
}
set low_layers {M1 M2 M3}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  $paths begin $wire
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[[$path_shape cget -layer] getName] ni $low_layers} continue
      set shape [$path_shape cget -shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {$x0 / $bin}]} {!$hit && $bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {!$hit && $by <= $y1 / $bin} {incr by} {
          if {![dict exists $boxes $bx,$by]} continue
          foreach rect [dict get $boxes $bx,$by] {
            lassign $rect a b c d
            if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
  }
  if {$hit} {
    dict set changed [$net getName] $net
    incr crossing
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
puts "ECO: [llength $moved] cells new, resized or moved; [dict size $changed] nets to route again,\
  $crossing of them crossing those cells; $wires wires removed"

# Fresh guides for every net. The resizer's own incremental routes serve its estimates, but
# an incremental session opened before it stops repair_design (RSZ-0074).
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion
global_connect

# Detailed routing of the nets without wires, then fill
set iterations {}
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set iterations [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route -output_drc [file join $reports_dir eco_drc.rpt] -verbose 1 {*}$iterations
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies

read_constraints_after_repair
check_constraints
write_def [file join $flow_dir eco.def]
save_stage eco

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $flow_dir eco.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_timing_summary eco
