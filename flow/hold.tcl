source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Hold at the fast corner, alone in the session, so that the port budgets move by that corner's
# mean arrival (see repair.tcl)
read_fast_libraries
read_db [file join $::flow_dir cts.odb]
set_parasitics hold
estimate_parasitics -placement

if {$::env(TREE_REPAIR)} {
  read_constraints_for_repair fast
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  check_placement -verbose
}

global_connect
check_macros
check_supplies

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set text [format "fast hold WNS %.1f ps\n" $hold]
append text [capture {report_checks -path_delay min -group_path_count 5 -digits 1}]
write_report hold_timing.rpt $text
puts $text
save_stage hold
