# Constraints for timing repair after the clock tree, sourced by the stages that repair (cts, grt)

# Timing for repair after the tree. Sign-off counts the port budgets from the mean clock arrival
# at the registers, through a reference pin. With such a reference OpenSTA times the whole design
# again after every repair move (r08: no pass in 45 minutes), so the repair session reads the
# constraints as before the tree, with the clocks propagated, and moves each port's delay by the
# mean arrival instead: inputs later and outputs earlier. The slow corner's mean is taken for
# -max and the fast corner's for -min, which equals sign-off's budget at the corner where each
# check binds. Parasitics must be estimated before this is called.
set ::port_shift {}
#
# Clock reconvergence pessimism removal is off during the repair. With it on, each move made
# OpenSTA search the clock paths again: 45 moves a minute on the tree database, against 400
# with it off. The repair then also fixes the common clock path's derate (about 20 ps), which
# errs on the safe side.
proc read_constraints_for_repair {} {
  set ::sta_crpr_enabled 0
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
    foreach {side corner} {max slow min fast} {
      if {![dict exists $means $corner]} {
        error "no mean arrival of $name at the $corner corner"
      }
      dict set shift $name $side [dict get $means $corner]
    }
    puts [format "port budgets of %s moved by the mean arrival: %.1f ps slow, %.1f ps fast" $name \
      [expr {[dict get $shift $name max] * 1e12}] [expr {[dict get $shift $name min] * 1e12}]]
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
  return [expr {$delay + $sign * [dict get $::port_shift $name $side]}]
}

proc read_constraints_after_repair {} {
  set ::sta_crpr_enabled 1
  set ::clock_tree_built 1
  read_constraints
}
