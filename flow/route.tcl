source [file join [file dirname [info script]] common.tcl]

load_stage grthold

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A first pass may stop the router after a few iterations (ROUTE_END_ITERATION), so that the
# rest of the flow and sign-off can run on a layout that still has violations.
set iterations {}
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set iterations [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route -output_drc [file join $reports_dir route_drc.rpt] -verbose 1 {*}$iterations

# Fill after routing. ASAP7's technology file has no antenna rules, so no diodes are added.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies
check_constraints

# The database and DEF are written before any extraction, which would drop the router's patches.
write_def [file join $flow_dir route.def]
save_stage route

# extract_parasitics leaves the timer without the wires (r09 timed pin loads alone and read
# +113 ps, where sign-off read -404 ps), so the extraction goes through a SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $flow_dir route.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_timing_summary route
