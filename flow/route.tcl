source [file join [file dirname [info script]] common.tcl]

load_stage cts

# Signals on M2 to M7, clocks from M4; M8 and M9 hold the mesh alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 30 -congestion_report_file [file join $reports_dir congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $reports_dir route_drc.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies
check_constraints

estimate_parasitics -global_routing
report_timing_summary route
write_def [file join $flow_dir route.def]
save_stage route
