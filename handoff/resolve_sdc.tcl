# One mode's constraints flattened into plain SDC commands, for the top level or the block's views

set usage "usage: tclsh resolve_sdc.tcl MODE.sdc OUTPUT \[-title TEXT\] \[-drop COMMAND\]... \[-arrivals FILE\]"
if {[llength $argv] < 2} {
  puts stderr $usage
  exit 2
}
lassign $argv mode_sdc output
set title ""
set dropped {}
set arrivals {}
set resolve 0
foreach {option value} [lrange $argv 2 end] {
  switch -- $option {
    -title { set title $value }
    -drop { lappend dropped $value }
    -arrivals {
      set channel [open $value]
      set arrivals [read $channel]
      close $channel
      set resolve 1
    }
    default {
      puts stderr $usage
      exit 2
    }
  }
}
set sdc_folder [file normalize [file dirname $mode_sdc]]
set lines {}
set helper_sourced 0
set references {}

proc emit {text} {
  lappend ::lines $text
}

proc quote {word} {
  if {[string match {\[*\]} $word] || [string match {\{\*\}$*} $word]} {
    return $word
  }
  if {[string is double -strict $word]} {
    return [number $word]
  }
  if {[regexp {^[-\w.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc number {value} {
  set value [expr {round($value * 100) / 100.0}]
  if {$value == round($value)} {
    return [expr {round($value)}]
  }
  return $value
}

# Object queries stand for themselves.
proc query {command args} {
  set words [list $command]
  foreach word $args {
    if {[string match -* $word]} {
      lappend words $word
    } else {
      lappend words "{[regsub -all {\s+} [string trim $word] { }]}"
    }
  }
  return "\[[join $words { }]\]"
}

# A port delay given against the sign-off helper counts from the mean register arrival. Once
# resolved it counts from the clock at the block's pin, so an input delay gains the arrival and an
# output delay loses it. Unresolved, the helper is called once a clock, as the original does.
proc port_delay {command args} {
  set words [list $command]
  set clock ""
  set value_index -1
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "@mean_arrival"} {
      incr i
      set clock [lindex $args $i]
      if {$::resolve} {
        lappend words -clock $clock
      } else {
        lappend words "{*}\$[dict get $::references $clock]"
      }
      continue
    }
    if {$word in {-clock -reference_pin}} {
      lappend words $word [quote [lindex $args [incr i]]]
      continue
    }
    if {$value_index < 0 && ![string match -* $word] && [string is double -strict $word]} {
      set value_index [llength $words]
      set value $word
    }
    lappend words [quote $word]
  }
  if {$::resolve && $clock ne ""} {
    if {![dict exists $::arrivals $clock]} {
      error "no arrival given for $clock"
    }
    if {$value_index < 0} {
      error "$command without a delay value: $args"
    }
    set arrival [dict get $::arrivals $clock]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lset words $value_index [number [expr {$value + $sign * $arrival}]]
  }
  return $words
}

proc record {command args} {
  if {$command in $::dropped} {
    return
  }
  if {$command in {set_input_delay set_output_delay}} {
    set words [port_delay $command {*}$args]
  } else {
    set words [list $command]
    foreach word $args {
      lappend words [quote $word]
    }
  }
  emit [join $words { }]
}

proc mean_arrival {clock} {
  if {!$::resolve && ![dict exists $::references $clock]} {
    dict set ::references $clock ${clock}_reference
    emit "set ${clock}_reference \[at_mean_arrival $clock\]"
  }
  return [list @mean_arrival $clock]
}

# Files of the constraints folder are read in place. The one file from outside is the sign-off
# helper, which is dropped, or kept once when the arrivals are not resolved.
proc read_source {file} {
  set file [file normalize $file]
  if {[file dirname $file] ne $::sdc_folder} {
    if {!$::resolve && !$::helper_sourced} {
      emit "source $file"
      set ::helper_sourced 1
    }
    return
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set previous [$::sdc eval [list info script $file]]
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line -> comment]} {
      if {$comment ne ""} {
        emit [string trim $line]
      } elseif {[lindex $::lines end] ne ""} {
        emit ""
      }
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      $::sdc eval $command
      set command ""
    }
  }
  $::sdc eval [list info script $previous]
}

proc unknown_command {name args} {
  if {[regexp {^(get|all)_} $name]} {
    return [query $name {*}$args]
  }
  if {[regexp {^(create|set|group|remove|reset)_} $name]} {
    record $name {*}$args
    return
  }
  error "not a constraint: $name"
}

set sdc [interp create]
$sdc eval {rename unknown {}}
$sdc alias unknown unknown_command
$sdc alias source read_source
$sdc alias at_mean_arrival mean_arrival
$sdc eval {rename exit {}}

if {$title ne ""} {
  emit "# $title"
}
if {$resolve} {
  set figures [lmap {clock arrival} $arrivals {string cat "$clock $arrival ps"}]
  emit "# Times in ps, loads in fF. Each port delay counts from the clock at the block's pin, so it"
  emit "# holds this corner's mean register arrival: [join $figures {, }]."
  emit "set_units -time ps -capacitance fF"
  emit ""
}
if {[catch {read_source $mode_sdc} message]} {
  puts stderr "resolve_sdc: $mode_sdc: $message"
  exit 1
}
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "resolve_sdc: [llength [lsearch -all -regexp $lines {^[a-z]}]] commands from $mode_sdc into $output"
