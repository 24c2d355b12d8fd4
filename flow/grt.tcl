source [file join [file dirname [info script]] common.tcl]

load_stage cts

# Double width and spacing only on the trunks and the nets out of the trees' roots. On all
# 119 of the tree's nets it slowed global routing several times over (run r07).
set block [ord::get_db_block]
set tree_rule NULL
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set tree_rule [$net getNonDefaultRule]
    break
  }
}
foreach net [$block getNets] {
  set root 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
      set root 1
    }
  }
  if {$root || [string match *_trunk [$net getName]]} {
    $net setNonDefaultRule $tree_rule
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Signals on M2 to M7, clocks from M4; M8 and M9 hold the mesh alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 15 -congestion_report_file [file join $reports_dir congestion.rpt] \
  -allow_congestion

estimate_parasitics -global_routing
report_timing_summary grt_before_repair

# Repairs on global-route parasitics, then the moved cells are routed again.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 30 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion

global_connect
check_macros
check_supplies
check_constraints

estimate_parasitics -global_routing
report_timing_summary grt
save_stage grt
