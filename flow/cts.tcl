source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

# The repair runs in a session of its own: in the session that built the tree, each move of
# r09's repair re-timed the whole design, while the same repair on the saved tree made about
# 20 moves a minute.
load_stage tree 0
read_libraries
set_parasitics

# Repair with the port budgets moved by the slow corner's mean arrival (see repair.tcl). Setup
# repair runs without clock reconvergence pessimism removal: with it, each move made OpenSTA
# search the clock paths again (45 moves a minute on r09's tree database, against 400 without),
# and the repair then also covers the common clock path's derate. Hold repair needs the removal,
# since without it r09 took 27,000 hold buffers. The port paths' hold is left to the hold stage,
# where the fast corner's mean applies.
if {$::env(TREE_REPAIR)} {
  estimate_parasitics -placement
  read_constraints_for_repair slow
  set ::sta_crpr_enabled 0
  report_timing_summary cts_before_repair
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 30 -skip_last_gasp

  set ::sta_crpr_enabled 1
  set_parasitics hold
  estimate_parasitics -placement
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  unset_path_exceptions -hold -from [all_inputs]
  unset_path_exceptions -hold -to [all_outputs]
}
read_constraints_after_repair
set_parasitics
detailed_placement
check_placement -verbose

global_connect
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_timing_summary cts
set clocks [capture {
  report_clock_skew
  report_clock_latency
}]
write_report cts_clocks.txt $clocks
save_stage cts
