# Shared steps of the implementation stages

set flow_dir $::env(FLOW_DIR)
set reports_dir [file join $flow_dir reports]
file mkdir $reports_dir

# The printed output of a script, as with_output_to_variable gives it. That command drops an
# error raised inside, so that a constraint file that stopped halfway read as clean; here the
# error is raised again.
proc capture {script} {
  set ::capture_script $script
  set ::capture_failed 0
  with_output_to_variable ::capture_text {
    set ::capture_failed [catch {uplevel #0 $::capture_script} ::capture_error]
  }
  return -code [expr {$::capture_failed ? "error" : "ok"}] \
    [expr {$::capture_failed ? $::capture_error : $::capture_text}]
}

proc read_libraries {} {
  define_corners slow fast
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
}

proc set_parasitics {{purpose setup}} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Signal wires before global routing. Nets through the crowded centre detour on their way
  # round it, so a placement estimate at the platform's average RC read -46 ps where global
  # routing of the same placement read -249 ps (run r12). The estimate for setup is scaled to
  # meet global routing on the worst paths; hold keeps the platform's average, the lighter one.
  set scale [expr {$purpose eq "hold" ? 1.0 : $::env(WIRE_ESTIMATE_SCALE)}]
  set_wire_rc -signal -resistance [expr {3.23151e-2 * $scale}] -capacitance [expr {1.73323e-1 * $scale}]

  # The platform leaves the mesh layers without resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

  # Clock nets are estimated at M5 rather than at the platform's 51 ohm/um average.
  set_wire_rc -clock -layer M5
}

# Reads the functional SDC and stops on any object that it fails to find.
proc read_constraints {} {
  set messages [capture [list read_sdc $::env(SDC_FILE)]]
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|matched no|matches no|Error).*$} $messages line]} {
    error "constraint names nothing: $line"
  }

  # The flow frees the scan enable so that the shift paths through the scan inputs get their checks
  # and hold repair. Both sign-off modes hold the enable itself. It changes only between shift and
  # capture, so its own paths get ten router cycles here, into either clock domain. A bound on
  # the port outranks the crossing bounds between the clocks.
  unset_case_analysis [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]

  # The test mode too is left free in the flow, so that the port gets its buffer and the net
  # to every clock gate's test enable gets its slew repair (r08: held constant, the net was
  # never buffered and sign-off read 2.4 ns at the gates' SE pins). It is static in use.
  unset_case_analysis [get_ports scan_mode]
  set_max_delay 10000 -from [get_ports scan_mode]

  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage {timing 1}} {
  if {$timing} {
    read_libraries
  }
  read_db [file join $::flow_dir $stage.odb]

  # Once the tree is built, port budgets follow it and clocks are propagated.
  set ::clock_tree_built [expr {$stage in {tree cts hold grt grthold route}}]
  if {$timing} {
    read_constraints
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    set_parasitics
  }
}

proc save_stage {stage} {
  set file [file join $::flow_dir $stage.odb]
  write_db $file.partial
  file rename -force $file.partial $file
}

proc write_report {name text} {
  set channel [open [file join $::reports_dir $name] w]
  puts -nonewline $channel $text
  close $channel
}

# Every endpoint timed, every input and output delayed, no loop or unclocked register.
proc check_constraints {} {
  set report [capture {check_setup -verbose}]
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup is not clean"
  }
  puts "check_setup clean"
}

proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Macros fixed, inside the core, on the grid, apart, turned R0 or MY.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
  set faults {}
  set macros [find_macros]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$macro getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$macro getOrient]"
    }
    lassign [$macro getOrigin] x y
    if {$grid > 1 && ($x % $grid || $y % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n  [join $faults "\n  "]"
  }
  puts "[llength $macros] macros legal"
}

# Every supply pin on a net, and each supply net passes the grid's connectivity check.
# Cells that are not yet legal sit off the rails, so the grid is checked only where they are.
proc check_supplies {{grid 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "supplies connected"
}

proc report_timing_summary {stage} {
  set text ""
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    append text [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps\n" $corner $worst $total $hold]
  }
  set paths [capture {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1}]
  append text $paths
  write_report ${stage}_timing.rpt $text
  puts $text
}
