source [file join [file dirname [info script]] common.tcl]

# One corner a session, with sign-off's port budgets, as signoff times the layout
set corner $::env(TIMING_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
define_corners $corner
foreach file [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $file
}
read_db [file join $flow_dir $::env(TIMING_STAGE).odb]
set_parasitics
read_spef [file join $flow_dir $::env(TIMING_SPEF)]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set scene [sta::find_scene $corner]
set text ""
foreach {check limit} {setup max hold min} {
  append text [format "%s %s %s WNS %.1f ps TNS %.1f ps, %d endpoints failing\n" \
    $::env(TIMING_STAGE) $corner $check \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $limit]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $limit]] \
    [sta::endpoint_violation_count $limit]]
}
append text [capture {report_checks -path_delay min -group_path_count 3 -digits 1}]
write_report timing_$::env(TIMING_STAGE)_$corner.rpt $text
puts $text
