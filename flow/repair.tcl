# Constraints for timing repair after the clock tree, sourced by the stages that repair (cts, grt)

# Timing for repair after the tree. Sign-off counts the port budgets from the mean clock arrival
# at the registers, through a reference pin. With such a reference OpenSTA times the whole design
# again after every repair move (r08: no pass in 45 minutes), so the repair session reads the
# constraints as before the tree, with the clocks propagated, and moves each port's delay by the
# mean arrival instead: inputs later and outputs earlier. One SDC serves every corner, so the
# means come from one corner, and the session repairs that corner's checks alone where ports
# count: the slow corner's setup and hold in the cts stage, the fast corner's hold in the hold
# stage, which loads the fast corner only. Parasitics must be estimated before this is called.
set ::port_shift {}
proc read_constraints_for_repair {corner} {
  set ::clock_tree_built 0
  set ::port_shift {}
  if {[llength [all_clocks]]} {
    unset_propagated_clock [all_clocks]
  }
  read_constraints
  set_propagated_clock [all_clocks]
  set shift {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] - - means
    if {![dict exists $means $corner]} {
      error "no mean arrival of $name at the $corner corner"
    }
    dict set shift $name [dict get $means $corner]
    puts [format "port budgets of %s moved by its mean arrival at the %s corner, %.1f ps" $name $corner \
      [expr {[dict get $shift $name] * 1e12}]]
  }
  install_port_shift
  # Ideal clocks again while the SDC is read, so that it takes no reference pin.
  unset_propagated_clock [all_clocks]
  set ::port_shift $shift
  set ::port_shifted 0
  read_constraints
  set ::port_shift {}
  set_propagated_clock [all_clocks]
  if {!$::port_shifted} {
    error "no port delay was moved by the mean arrival"
  }
  if {[array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen]} {
    error "the repair constraints took a reference pin"
  }
}

# Wraps OpenSTA's port-delay commands once; they move a delay only while ::port_shift is set.
proc install_port_shift {} {
  if {[info commands ::sta::flow_input_delay] ne ""} {
    return
  }
  rename ::sta::set_input_delay_cmd ::sta::flow_input_delay
  rename ::sta::set_output_delay_cmd ::sta::flow_output_delay
  proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    set delay [::port_shifted_delay $clock $reference $side $delay 1]
    ::sta::flow_input_delay $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
  proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    set delay [::port_shifted_delay $clock $reference $side $delay -1]
    ::sta::flow_output_delay $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
}

proc port_shifted_delay {clock reference side delay sign} {
  if {![dict size $::port_shift] || $clock eq "NULL"} {
    return $delay
  }
  if {$reference ne "NULL"} {
    error "a port delay with a reference pin in the repair constraints"
  }
  set name [get_name $clock]
  if {![dict exists $::port_shift $name]} {
    return $delay
  }
  # A delay for -min and -max at once is no budget but a plain reference, such as the resets'
  # (bounded by set_max_delay -ignore_clock_latency); the SDC gives every budget its two sides.
  if {$side ni {max min}} {
    return $delay
  }
  set ::port_shifted 1
  return [expr {$delay + $sign * [dict get $::port_shift $name]}]
}

proc read_constraints_after_repair {} {
  set ::clock_tree_built 1
  read_constraints
}

# The fast corner alone, for the hold stage
proc read_fast_libraries {} {
  define_corners fast
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
}
