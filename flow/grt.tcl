source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

load_stage hold 0

# The tree builder's double spacing is taken off every clock net. With it on the tree's 119
# nets, global routing of r07's tree had not finished five iterations when the same route
# without it had (under 3 minutes), and with it on the trunks and roots alone it still ran past
# 10 minutes. The tree stage's own rule on the 35 trunk nets stays: on r09's placement it cost
# global routing 50 s (147 to 197 s on 2 threads) and kept those nets from detouring.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}

# Signals on M2 to M7, clocks from M4; M8 and M9 hold the mesh alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0 -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file [file join $reports_dir congestion.rpt] \
  -allow_congestion

global_connect
check_macros
check_supplies

# Repairs on global-route parasitics, then the moved cells are routed again. GRT_REPAIR=0 skips
# them, which saves most of an hour at this size.
set grt_repair [expr {[info exists ::env(GRT_REPAIR)] && $::env(GRT_REPAIR) ne "" ? $::env(GRT_REPAIR) : $::env(TREE_REPAIR)}]
if {$grt_repair} {
  read_libraries
  set_parasitics
  estimate_parasitics -global_routing
  read_constraints_for_repair slow
  report_timing_summary grt_before_repair

  # Detailed routes are longer than their global routes: r14 met the slew limit here and
  # sign-off then read 350 pins over it (worst 0.481 ns against 0.32).
  repair_design -slew_margin 20 -cap_margin 10
  set ::sta_crpr_enabled 0
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 30 -skip_last_gasp
  # Hold is not repaired here. On global-route parasitics each hold buffer re-routed and
  # re-timed its nets, and neither r11 nor r14 finished a single pass in ten minutes; the
  # cts and hold stages repair hold before, and the routed ECO round after.
  set ::sta_crpr_enabled 1
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  global_connect

  read_constraints_after_repair
  check_constraints
  estimate_parasitics -global_routing
  report_timing_summary grt
}

# The global route's wires, for hold repair in the next stage
if {!$grt_repair} {
  read_libraries
  set_parasitics
}
estimate_parasitics -global_routing -spef_file [file join $flow_dir grt.spef]
save_stage grt
