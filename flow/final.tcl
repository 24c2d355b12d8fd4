source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Threshold-voltage swap on the routed layout. A cell on a failing setup path at the slow corner
# takes the SLVT flavour of its master, which has the same footprint and pins, so no wire changes
# and the route stage's extraction still holds. A cell is swapped only where every path through it
# keeps FINAL_HOLD_GUARD of hold slack before any swap, because the faster cell takes time from
# those paths too.
load_stage route 0
read_libraries
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner [file join $flow_dir route.spef]
}
read_constraints_after_repair

proc timing_line {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [format "slow setup WNS %.1f ps TNS %.1f ns, fast hold WNS %.1f ps, slow hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
}
set before [timing_line]
puts "before the swap: $before"

# Cells on the failing paths, the most shared first
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $::env(FINAL_SWAP_PATHS) \
  -endpoint_path_count 1 -slack_max 0]
set count [dict create]
set cells [dict create]
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set cell [$pin instance]
    set name [get_full_name $cell]
    dict incr count $name
    dict set cells $name $cell
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set chosen {}
set guarded 0
foreach {name uses} [lsort -stride 2 -index 1 -integer -decreasing $count] {
  set cell [dict get $cells $name]
  set inst [sta::sta_to_db_inst $cell]
  if {[string match clk* $name] || [string match delaybuf* $name] || [string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  set faster [$db findMaster ${stem}SL]
  if {$faster eq "NULL"} continue

  set hold 1000.0
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  if {$hold < $::env(FINAL_HOLD_GUARD)} {
    incr guarded
    continue
  }
  lappend chosen $inst $faster
}
foreach {inst faster} $chosen {
  $inst swapMaster $faster
}
set swapped [expr {[llength $chosen] / 2}]

set after [timing_line]
set text "Threshold-voltage swap on $::env(FINAL_SWAP_PATHS) failing paths at most\n"
append text "before: $before\nafter:  $after\n"
append text "$swapped cells to SLVT, $guarded left for hold (guard $::env(FINAL_HOLD_GUARD) ps)\n"
append text [capture {report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1}]
write_report final_timing.rpt $text
puts $text

write_def [file join $flow_dir final.def]
save_stage final
