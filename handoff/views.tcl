# Liberty view of one corner, in a session with that corner's libraries alone
source [file join [file dirname [info script]] common.tcl]

# With several corners loaded, write_timing_model gave the fast view the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $design

if {[require_routing "$corner view"]} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
} else {
  puts "trial: $corner view on placement estimates with ideal clocks"
  estimate_wires
  set ::clock_tree_built 0
}

# The view's constraints have no driving cell, which write_timing_model would count into every
# arc, clock pins included.
read_constraints $::env(HANDOFF_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mean clock arrival at the registers, from the block's clock pins, and its range. Like the mean,
# the range takes each register midway between its early and late arrival, and leaves out the
# clock gates and SRAMs.
set arrivals {}
set report ""
foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
  set mean [mean_clock_arrival $clock]
  dict set arrivals $clock [format %.2f $mean]
  if {!$::clock_tree_built} {
    append report "$corner $clock: ideal clock\n"
    continue
  }
  set latencies {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[string match */ICG* [get_full_name [get_lib_cells -of_objects $cell]]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend latencies [expr {($early + $late) / 2}]
    }
  }
  if {![llength $latencies]} {
    error "$clock reaches no register"
  }
  append report [format "%s %s: mean %.1f ps, registers %.1f to %.1f ps (%d)\n" $corner $clock $mean \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
}
write_text $::env(HANDOFF_ARRIVALS) "$arrivals\n"
write_text [file join $output_dir clock_arrival_$corner.txt] $report
puts -nonewline $report

# The source latency is the top's, so it stays out of the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name coquille_rtr_$corner -cell_name coquille_rtr $::env(HANDOFF_VIEW)
puts "wrote $::env(HANDOFF_VIEW)"
