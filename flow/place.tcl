source [file join [file dirname [info script]] common.tcl]

load_stage global
estimate_parasitics -placement

# Port buffers, then slew, capacitance and fanout
buffer_ports
repair_design
global_connect

detailed_placement
optimize_mirroring
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement
check_placement -verbose

global_connect
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_timing_summary place
set area [capture {
  report_design_area
  report_cell_usage -verbose
}]
write_report place_area.txt $area
save_stage place
