source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

proc hold_violations {} {
  return [sta::endpoint_violation_count min]
}

proc report_fast {stage} {
  set scene [sta::find_scene fast]
  set text [format "fast hold WNS %.1f ps TNS %.1f ps, %d endpoints failing\n" \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] [hold_violations]]
  if {[sta::find_scene slow] ne "NULL"} {
    append text [format "slow setup WNS %.1f ps TNS %.1f ps\n" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
  }
  append text [capture {report_checks -path_delay min -group_path_count 5 -digits 1}]
  write_report ${stage}_timing.rpt $text
  puts $text
}

# Two sessions (ECO_HOLD_SESSION), as on the global route's wires (flow/grthold.tcl):
#
#   both   both corners, the paths between registers and macros only, so that the slow corner's
#          setup keeps hold buffers off the paths that it needs
#   fast   the fast corner alone, the port paths only. With both corners loaded, the port budgets
#          can follow only one corner's mean arrival, and the slow corner's port paths then read
#          up to 96 ps of false hold misses, which the resizer padded with buffers (1,439
#          endpoints against 903).
#
# The sessions follow the slew session, so that no later buffer speeds up a path that they
# repaired (run r24).
set session $::env(ECO_HOLD_SESSION)
if {$session eq "both"} {
  load_stage eco_slew 0
  read_libraries
} else {
  load_stage eco_repair_both 0
  read_fast_libraries
}
set_parasitics hold

# The route stage's extraction, without the nets that the slew session changed (spef_without).
# The changed nets' wires are gone, and a net that lost its far loads to a new buffer would keep
# the whole old net's capacitance in the extraction, which makes its driver look slow and hides
# the hold misses that the buffer caused. Those nets and the new ones are timed without wires,
# which makes their paths faster than they will be: the repair errs on the safe side.
set open_nets [open_nets]
set spef [file join $flow_dir eco_repair_input.spef]
set dropped [spef_without [file join $flow_dir route.spef] $spef $open_nets]
puts "ECO: [dict size $open_nets] nets without wires before the $session hold session, $dropped of them\
  dropped from the route stage's extraction"
foreach name [sta::scenes] {
  read_spef -corner $name $spef
}
file delete $spef

# Sign-off's budgets, with a reference pin, could not be replaced after the repair, so the
# session keeps the repair's.
read_constraints_for_repair fast
if {$session eq "both"} {
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
} else {
  set registers [all_registers]
  set_false_path -hold -from $registers -to $registers
}
report_fast eco_before_$session

# Connectivity and placement before the round
set block [ord::get_db_block]
record_layout

# Incremental session
remove_fillers
set cells_before [llength [$block getInsts]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Each hold session may add at most ECO_HOLD_CELLS cells. The resizer takes its own limit as a share of
# all cells and stops with RSZ-0060 when it passes it, but it counted 381 buffers where 665
# cells came in on r14's layout, so it gets half the cap. The stage counts the cells itself.
set cap $::env(ECO_HOLD_CELLS)
set cap_percent [expr {0.5 * 100.0 * $cap / $cells_before}]
puts [format "ECO: at most %d new cells (%d cells, the resizer %.3f%% of them)" $cap $cells_before $cap_percent]

# Two passes. The resizer gives each endpoint under the margin one buffer before any gets a
# second, so with the margin alone the cap ran out on the 2,088 endpoints under 20 ps while the
# 7 worst kept their first buffer and -26.2 ps (run r26, with caps of 600 and 1,000 alike).
# The failing endpoints are repaired to zero first, then the rest to the margin within the cap.
proc repair_hold {margin percent} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "ECO: the cap of $::env(ECO_HOLD_CELLS) new cells (ECO_HOLD_CELLS) stopped hold repair at a margin of\
      $margin ps with [hold_violations] endpoints still failing; the cells placed so far are kept"
  }
}
repair_hold 0 $cap_percent
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "ECO: $added hold buffers for the failing endpoints, [hold_violations] still failing"
set left_percent [expr {0.5 * 100.0 * ($cap - $added) / $cells_before}]
if {$left_percent > 0} {
  repair_hold $::env(ECO_HOLD_MARGIN) $left_percent
}
set added [expr {[llength [$block getInsts]] - $cells_before}]

# New cells by master and name
set kinds {}
set prefixes {}
foreach inst [$block getInsts] {
  if {![info exists ::cell_before([$inst getName])]} {
    dict incr kinds [[$inst getMaster] getName]
    dict incr prefixes [regsub {[0-9_]+$} [$inst getName] {}]
  }
}
puts "ECO: $added new cells: $kinds; by name: $prefixes"

# Legalize with the untouched cells locked, so that only new and resized cells move, and take
# the wires off the nets whose pins changed and those on a new, resized or moved cell
legalize_changed
lassign [unwire_changed] resized changed wires
puts "ECO: $added cells added, $resized changed or moved; $changed nets to route again,\
  $wires wires removed; [hold_violations] hold endpoints still fail before routing"
if {$added > $cap} {
  error "the round added $added cells, over the cap of $cap (ECO_HOLD_CELLS)"
}

global_route -end_incremental -congestion_report_file [file join $reports_dir eco_congestion.rpt]

# Timing of the repaired netlist, new nets without wires, on the session's paths
report_fast eco_repair_$session
if {$session eq "fast"} {
  write_def [file join $flow_dir eco_repair.def]
  save_stage eco_repair
} else {
  save_stage eco_repair_both
}
