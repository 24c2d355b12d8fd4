source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Hold on global-route wires, one corner a session (HOLD_CORNER), so that the port budgets move
# by that corner's mean arrival. The placement estimate before it missed the routed clock by
# far: r14 read fast hold at +4.3 ps after the hold stage and -91.3 ps at global routing. The
# wires come from the global route's own SPEF, so that the repair does not route again after
# every buffer (with the router's estimate, neither r11 nor r14 finished a pass in ten minutes).
# A net that a buffer splits or makes is timed on its pin loads alone, which adds no delay to
# a hold path.
set corner $::env(HOLD_CORNER)
set source_stage [expr {$corner eq "slow" ? "grt" : "grthold_slow"}]
define_corners $corner
foreach file [set ::env([string toupper $corner]_LIB_FILES)] {
  read_liberty -corner $corner $file
}
read_db [file join $::flow_dir $source_stage.odb]
set_parasitics hold
read_spef [file join $::flow_dir grt_$corner.spef]

read_constraints_for_repair $corner
set scene [sta::find_scene $corner]
set before [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
set after [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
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
}

global_connect
check_macros
check_supplies
read_constraints_after_repair
check_constraints

set text [format "%s hold WNS before %.1f ps, after %.1f ps (margin %s ps, global-route wires)\n" \
  $corner $before $after $::env(GRT_HOLD_MARGIN)]
append text [capture {report_checks -path_delay min -group_path_count 5 -digits 1}]
write_report grthold_${corner}_timing.rpt $text
puts $text
save_stage [expr {$corner eq "slow" ? "grthold_slow" : "grthold"}]
