# A mode's own constraints against its standalone file, both as the timer wrote them back

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh compare_sdc.tcl OWN.sdc STANDALONE.sdc ARRIVALS.tcl"
  exit 2
}
lassign $argv own_file standalone_file arrival_file

proc commands {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set found {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match #* $line]} continue
    lappend found $line
  }
  return $found
}

# Numbers to a hundredth of a ps, so that both sides print alike
proc normal {line} {
  set words {}
  foreach word [split $line " "] {
    if {[string is double -strict $word]} {
      set word [format %.2f $word]
    }
    lappend words $word
  }
  return [join $words " "]
}

set channel [open $arrival_file]
set arrivals [read $channel]
close $channel

# A port delay against the reference register counts from the clock pin once the mean arrival is
# added (input) or taken off (output).
set own {}
set resolved 0
foreach line [commands $own_file] {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line \
         -> command direction value middle rest]} {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock] || ![dict exists $arrivals $clock]} {
      puts "no arrival for the clock of: $line"
      exit 1
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set line "$command [expr {$value + $sign * [dict get $arrivals $clock]}] $middle$rest"
    incr resolved
  }
  lappend own [normal $line]
}
set standalone [lmap line [commands $standalone_file] {normal $line}]

set missing {}
set extra {}
set own_count [dict create]
foreach line $own {
  dict incr own_count $line
}
foreach line $standalone {
  if {[dict exists $own_count $line] && [dict get $own_count $line] > 0} {
    dict incr own_count $line -1
  } else {
    lappend extra $line
  }
}
dict for {line count} $own_count {
  for {set i 0} {$i < $count} {incr i} {
    lappend missing $line
  }
}

puts "$own_file: [llength $own] constraints ($resolved port delays against the reference register)"
puts "$standalone_file: [llength $standalone] constraints"
foreach line [lrange $missing 0 9] {
  puts "only in the mode's files: $line"
}
foreach line [lrange $extra 0 9] {
  puts "only in the standalone file: $line"
}
if {[llength $missing] || [llength $extra]} {
  puts "FAIL: [llength $missing] constraints missing and [llength $extra] added"
  exit 1
}
puts "standalone constraints agree"
