# Shared steps of the hand-off sessions

set design $::env(HANDOFF_DB)
set output_dir $::env(HANDOFF_DIR)
set trial [expr {[info exists ::env(HANDOFF_TRIAL)] && $::env(HANDOFF_TRIAL) ne ""}]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A routed database has wires on its signal nets. Our flow routes only after the clock tree,
# so such a database is timed with propagated clocks.
proc has_routing {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc require_routing {what} {
  if {[has_routing]} {
    return 1
  }
  if {!$::trial} {
    error "$::design has no signal routing, so it gives no $what; a placed database is for a trial only (HANDOFF_TRIAL=1)"
  }
  puts "trial: $::design has no signal routing, which the $what would show"
  return 0
}

proc corner_libraries {corner} {
  set names [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
  if {![dict exists $names $corner]} {
    error "unknown corner $corner, not one of [dict keys $names]"
  }
  return [concat $::env([dict get $names $corner]) $::env(ADDITIONAL_LIBS)]
}

# Placement estimates, for a trial on an unrouted database. The platform leaves M8 and M9
# without resistance.
proc estimate_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# read_sdc only warns about a pattern that matches nothing, and with_output_to_variable drops an
# error raised inside it, so both come back here as errors.
proc read_constraints {file} {
  set ::constraint_file $file
  with_output_to_variable ::constraint_messages {
    set ::constraint_failed [catch {read_sdc $::constraint_file} ::constraint_error]
  }
  puts -nonewline $::constraint_messages
  if {$::constraint_failed} {
    error "$file: $::constraint_error"
  }
  if {[regexp -line {^.*(not found|matched no|matches no|Error).*$} $::constraint_messages line]} {
    error "$file names nothing: $line"
  }
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
