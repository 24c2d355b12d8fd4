# Clock insertion delay and spread at every register and SRAM clock pin, one corner per run
source [file join [file dirname [info script]] .. flow common.tcl]

set insertion_limit 350.0
set spread_limit 80.0
set clocks {clk_router clk_fabric}
set memory_clock_pins {clk rclk wclk}
set port_groups {
  xp clk_router xn clk_router yp clk_router yn clk_router zp clk_router zn clk_router loc clk_router
  ahb clk_fabric
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# One corner
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  error "CLOCK_CORNER is '$corner', not slow or fast"
}
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}

read_db $::env(CLOCK_DESIGN)
set ::clock_tree_built 1
read_constraints

# The limits are the tree's own, so the derates of the constraints are taken off. Timing
# sign-off applies them on top.
unset_timing_derate
set_propagated_clock [all_clocks]

set_parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Sinks: clock pins of the registers and of the SRAMs. Clock gates are not sinks, and a
# negative-edge register is timed on the falling clock.
# The SRAMs' clock pins come from the macro loop below; all_registers returns some of them too.
set sinks {}
set macro_names [lmap macro [find_macros] {string map {\\ {}} [$macro getName]}]
foreach pin [all_registers -clock_pins] {
  if {[string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] in $macro_names} continue
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match */ICG* $cell]} continue
  set edge [expr {[regexp {/(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise"}]
  lappend sinks [list $pin $edge register]
}
set register_count [llength $sinks]
foreach macro [find_macros] {
  set found 0
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in $memory_clock_pins} {
      lappend sinks [list [sta::find_pin "[$macro getName]/$name"] rise memory]
      incr found
    }
  }
  if {!$found} {
    fault "[$macro getName] has no pin named [join $memory_clock_pins {, }]"
  }
}
if {$register_count == 0} {
  fault "the design has no registers"
}

# Late arrival of the active edge at each sink, by clock
foreach clock $clocks {
  set arrivals($clock) {}
}
set unclocked {}
foreach sink $sinks {
  lassign $sink pin edge kind
  set name [get_full_name $pin]
  set reaching {}
  foreach clock [get_property $pin clocks] {
    lappend reaching [get_name $clock]
  }
  if {[llength $reaching] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $reaching] > 1} {
    fault "$name is reached by [join $reaching { and }]"
    continue
  }
  set clock [lindex $reaching 0]
  if {$clock ni $clocks} {
    fault "$name is reached by $clock"
    continue
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival]} {
    fault "$name has no arrival of $clock"
    continue
  }
  lappend arrivals($clock) [list $arrival $name $kind]
  set arrival_of($name) $arrival
}
if {[llength $unclocked]} {
  fault "no clock reaches [llength $unclocked] sinks, such as [join [lrange $unclocked 0 4] {, }]"
}

set text "Clock insertion and spread of $::env(CLOCK_DESIGN)\n"
append text "corner $corner, propagated clocks, $parasitics, no derates\n"
append text [format "limits: insertion %.0f ps, spread %.0f ps\n\n" $insertion_limit $spread_limit]
append text [format "%-12s %8s %8s %10s %10s %10s %10s\n" clock sinks memories "min ps" "mean ps" "max ps" "spread ps"]

# Insertion and spread per clock
foreach clock $clocks {
  set list [lsort -real -index 0 $arrivals($clock)]
  if {[llength $list] == 0} {
    fault "$clock reaches no sink"
    set mean($clock) ""
    continue
  }
  set sum 0.0
  set memories 0
  foreach item $list {
    set sum [expr {$sum + [lindex $item 0]}]
    if {[lindex $item 2] eq "memory"} {
      incr memories
    }
  }
  lassign [lindex $list 0] earliest earliest_name
  lassign [lindex $list end] latest latest_name
  set mean($clock) [expr {$sum / [llength $list]}]
  set spread [expr {$latest - $earliest}]
  append text [format "%-12s %8d %8d %10.1f %10.1f %10.1f %10.1f\n" $clock [llength $list] $memories \
                 $earliest $mean($clock) $latest $spread]
  set late {}
  foreach item $list {
    if {[lindex $item 0] > $insertion_limit} {
      lappend late [lindex $item 1]
    }
  }
  if {[llength $late]} {
    fault [format "%s: %d sinks over %.0f ps of insertion, the latest %s at %.1f ps" $clock [llength $late] \
             $insertion_limit $latest_name $latest]
  }
  if {$spread > $spread_limit} {
    fault [format "%s: spread %.1f ps over %.0f ps, from %s at %.1f ps to %s at %.1f ps" $clock $spread \
             $spread_limit $earliest_name $earliest $latest_name $latest]
  }
  set extremes($clock) [list $earliest_name $earliest $latest_name $latest]
}

append text "\nearliest and latest sink\n"
foreach clock $clocks {
  if {![info exists extremes($clock)]} continue
  lassign $extremes($clock) earliest_name earliest latest_name latest
  append text [format "  %-12s %8.1f ps  %s\n" $clock $earliest $earliest_name]
  append text [format "  %-12s %8.1f ps  %s\n" "" $latest $latest_name]
}

# Port registers: the sinks behind the input pins and in front of the output pins, held
# against the mean arrival because the port budgets count from it
set clock_pin_of {}
foreach sink $sinks {
  set name [get_full_name [lindex $sink 0]]
  dict set clock_pin_of [file dirname $name] $name
}
proc port_sinks {direction pattern} {
  set found {}
  set ports [get_ports -quiet $pattern -filter "direction == $direction"]
  if {[llength $ports] == 0} {
    return $found
  }
  if {$direction eq "input"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set owner [file dirname $name]
    if {[dict exists $::clock_pin_of $owner]} {
      dict set found [dict get $::clock_pin_of $owner] 1
    }
  }
  return [dict keys $found]
}

append text "\nport registers against the mean arrival of their clock\n"
append text [format "%-6s %-10s %-10s %6s %12s %12s\n" port clock side regs "min - mean" "max - mean"]
foreach {prefix clock} $port_groups {
  foreach {side direction} {in input out output} {
    set pattern [expr {$prefix eq "ahb" ? "ahb_* irq_fault" : "${prefix}_*"}]
    set names [port_sinks $direction $pattern]
    set offsets {}
    foreach name $names {
      if {[info exists arrival_of($name)] && $mean($clock) ne ""} {
        lappend offsets [expr {$arrival_of($name) - $mean($clock)}]
      }
    }
    if {[llength $offsets] == 0} {
      fault "no timed register found at the $side pins of $prefix"
      continue
    }
    set offsets [lsort -real $offsets]
    append text [format "%-6s %-10s %-10s %6d %12.1f %12.1f\n" $prefix $clock $side [llength $offsets] \
                   [lindex $offsets 0] [lindex $offsets end]]
  }
}

if {[llength $faults]} {
  append text "\nFAIL\n"
  foreach line $faults {
    append text "  $line\n"
  }
} else {
  append text "\nPASS\n"
}
set channel [open $::env(CLOCK_REPORT) w]
puts -nonewline $channel $text
close $channel
puts $text

if {[llength $faults]} {
  error "[llength $faults] faults against the clock insertion and spread limits"
}
puts "clock insertion and spread within limits"
