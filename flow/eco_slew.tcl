source [file join [file dirname [info script]] common.tcl]

# Slew and capacitance repair of the routed ECO round, after its hold repair. Sign-off judges
# slew at every corner, and the slow corner has the most misses (r16: 204 pins at SS, 30 at TT,
# 16 at FF, every one of them also read on the route stage's extraction), so this session loads
# the slow corner alone. It only buffers and sizes on long nets, which slows them: the hold
# repair before it is not undone. Like the hold session, it adds at most ECO_MAX_CELLS cells,
# moves no old cell and takes the wires off every net whose pins changed.
define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
read_db [file join $flow_dir eco_repair.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics

# The route stage's extraction. Nets that the hold session split have no wires and no entry
# here; the resizer estimates them from placement.
read_spef -corner slow [file join $flow_dir route.spef]

proc slew_report {stage} {
  set text [capture {report_check_types -max_slew -max_capacitance -violators}]
  set text [format "slow max slew violations %d, max capacitance violations %d\n%s" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $text]
  write_report ${stage}_slew.rpt $text
  puts [join [lrange [split $text \n] 0 20] \n]
}
slew_report eco_slew_before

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
set cells_before [llength [$block getInsts]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# repair_design takes no buffer limit, so the cap is checked once it is done
set cap $::env(ECO_MAX_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set added [expr {[llength [$block getInsts]] - $cells_before}]

set kinds {}
foreach inst [$block getInsts] {
  if {![info exists cell_before([$inst getName])]} {
    dict incr kinds [[$inst getMaster] getName]
  }
}
puts "ECO slew: $added new cells: $kinds"

# Legalize with the untouched cells locked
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

set moved {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} {
    lappend moved $inst
  } elseif {$cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $inst
    incr resized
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
set wires 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "ECO slew: $added cells added, $resized changed or moved; [dict size $changed] nets to route again,\
  $wires wires removed"
if {$added > $cap} {
  error "the slew round added $added cells, over the cap of $cap (ECO_MAX_CELLS)"
}

global_route -end_incremental -congestion_report_file [file join $reports_dir eco_slew_congestion.rpt]

slew_report eco_slew
write_def [file join $flow_dir eco_slew.def]
save_stage eco_slew
