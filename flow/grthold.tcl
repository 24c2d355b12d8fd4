source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Hold on global-route wires, in three sessions (HOLD_SESSION). The placement estimate before
# it missed the routed clock by far: r14 read fast hold at +4.3 ps after the hold stage and
# -91.3 ps at global routing. The wires come from the global route's own SPEF, so that the
# repair does not route again after every buffer (with the router's estimate, neither r11 nor
# r14 finished a pass in ten minutes). A net that a buffer splits or makes is timed on its pin
# loads alone.
#
#   slow   the slow corner alone, every path
#   both   both corners, register paths only, so that no hold buffer goes where the slow
#          corner's setup needs the time (on r14's global route a fast session alone left slow
#          setup at -375.8 ps after a new global route, from -182.1)
#   fast   the fast corner alone, port paths only. The paths between registers and macros are
#          the both session's, which repairs them as far as the slow corner's setup allows; a
#          session that cannot see the slow corner would put its buffers on the slow corner's
#          failing paths.
#
# One SDC serves a session, and its port budgets follow one corner's mean clock arrival, so a
# port path is repaired only in its own corner's session: with the fast corner's budgets, the
# slow corner's port paths read hold misses of up to 96 ps that sign-off does not see (run r17).
set session $::env(HOLD_SESSION)
set source_stage [dict get {slow grt both grthold_slow fast grthold_both} $session]
if {$session eq "both"} {
  read_libraries
} else {
  define_corners $session
  foreach file [set ::env([string toupper $session]_LIB_FILES)] {
    read_liberty -corner $session $file
  }
}
read_db [file join $::flow_dir $source_stage.odb]
set_parasitics hold
foreach name [sta::scenes] {
  read_spef -corner $name [file join $::flow_dir grt_$name.spef]
}

set corner [expr {$session eq "both" ? "fast" : $session}]
read_constraints_for_repair $corner
set scene [sta::find_scene $corner]
if {$session eq "both"} {
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
} elseif {$session eq "fast"} {
  # Kept to the end of the session: taking it off again grew the session past 40 GB. The saved
  # layout holds no constraints, and the hold after the new global route below is then the port
  # paths' alone.
  set registers [all_registers]
  set_false_path -hold -from $registers -to $registers
}
set before [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
set after [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
set setup [expr {$session eq "fast" ? "" : [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]}]
if {$session eq "both"} {
  unset_path_exceptions -hold -from [all_inputs]
  unset_path_exceptions -hold -to [all_outputs]
}
detailed_placement
check_placement -verbose

# Guides for the new buffers, after the last session
if {$session eq "fast"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -critical_nets_percentage 0 -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file [file join $reports_dir grthold_congestion.rpt] -allow_congestion

  # The new route's own wires, which the detailed router follows
  estimate_parasitics -global_routing
  set rerouted_hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "after the new global route: fast hold WNS %.1f ps (port paths)" $rerouted_hold]
}

global_connect
check_macros
check_supplies
read_constraints_after_repair
check_constraints

set text [format "%s session: %s hold WNS before %.1f ps, after %.1f ps (margin %s ps, global-route wires)" \
  $session $corner $before $after $::env(GRT_HOLD_MARGIN)]
if {$setup ne ""} {
  append text [format ", slow setup WNS after %.1f ps" $setup]
}
append text "\n"
append text [capture {report_checks -path_delay min -group_path_count 5 -digits 1}]
write_report grthold_${session}_timing.rpt $text
puts $text
save_stage [dict get {slow grthold_slow both grthold_both fast grthold} $session]
