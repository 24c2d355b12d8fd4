source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

# The repair runs in a session of its own: in the session that built the tree, each move of
# r09's repair re-timed the whole design, while the same repair on the saved tree made about
# 20 moves a minute.
load_stage tree 0
read_libraries
set_parasitics

# Repair with the port budgets moved by the mean clock arrival (see common.tcl); the budgets
# follow the tree through the reference pin from here on, after the repair.
if {$::env(TREE_REPAIR)} {
  estimate_parasitics -placement
  read_constraints_for_repair
  report_timing_summary cts_before_repair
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
set clocks [capture {
  report_clock_skew
  report_clock_latency
}]
write_report cts_clocks.txt $clocks
save_stage cts
