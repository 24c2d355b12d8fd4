source [file join [file dirname [info script]] common.tcl]

# The repair runs in a session of its own: in the session that built the tree, each move of
# r09's repair re-timed the whole design, while the same repair on the saved tree made about
# 20 moves a minute.
load_stage tree 0
read_libraries
set_parasitics

# Port budgets follow the tree from here on, after the repair.
set_propagated_clock [all_clocks]

# Repair on register paths, with the port paths left to sign-off (see common.tcl)
if {$::env(TREE_REPAIR)} {
  read_constraints_for_repair
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 30 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
read_constraints_after_repair
detailed_placement
check_placement -verbose

global_connect
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_timing_summary cts
with_output_to_variable clocks {
  report_clock_skew
  report_clock_latency
}
write_report cts_clocks.txt $clocks
save_stage cts
