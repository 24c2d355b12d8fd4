source [file join [file dirname [info script]] common.tcl]

load_stage scan

# Routability driven only. Timing-driven placement repairs every net at each of its reweighting points,
# which took over ten minutes apiece at this size, and the placement stage repairs them once anyway.
global_placement -routability_driven -density $::env(PLACE_DENSITY)

global_connect
check_macros
check_supplies 0
check_constraints

estimate_parasitics -placement
report_timing_summary global
save_stage global
