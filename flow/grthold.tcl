source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Hold on global-route wires, the slow corner alone first and then both corners, each session
# with the port budgets moved by its corner's mean arrival (HOLD_CORNER). The placement estimate
# before it missed the routed clock by far: r14 read fast hold at +4.3 ps after the hold stage and
# -91.3 ps at global routing. The wires come from the global route's own SPEF, so that the repair
# does not route again after every buffer (with the router's estimate, neither r11 nor r14
# finished a pass in ten minutes). A net that a buffer splits or makes is timed on its pin loads
# alone. The second session loads the slow corner too, so that hold buffers keep off the paths
# that its setup needs: on r14's global route, a fast session alone left slow setup at -375.8 ps
# after a new global route, and one with both corners at -262.4 ps (from -182.1).
set corner $::env(HOLD_CORNER)
set source_stage [expr {$corner eq "slow" ? "grt" : "grthold_slow"}]
if {$corner eq "slow"} {
  define_corners slow
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
  }
} else {
  read_libraries
}
read_db [file join $::flow_dir $source_stage.odb]
set_parasitics hold
foreach name [sta::scenes] {
  read_spef -corner $name [file join $::flow_dir grt_$name.spef]
}

read_constraints_for_repair $corner
set scene [sta::find_scene $corner]
set before [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
set after [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
detailed_placement
check_placement -verbose

# Guides for the new buffers, after the last corner
if {$corner eq "fast"} {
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
  set rerouted_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  puts [format "after the new global route: fast hold WNS %.1f ps, slow setup WNS %.1f ps" \
    $rerouted_hold $rerouted_setup]
}

global_connect
check_macros
check_supplies
read_constraints_after_repair
check_constraints

set text [format "%s hold WNS before %.1f ps, after %.1f ps (margin %s ps, global-route wires), setup WNS after %.1f ps at %s\n" \
  $corner $before $after $::env(GRT_HOLD_MARGIN) $setup slow]
append text [capture {report_checks -path_delay min -group_path_count 5 -digits 1}]
write_report grthold_${corner}_timing.rpt $text
puts $text
save_stage [expr {$corner eq "slow" ? "grthold_slow" : "grthold"}]
