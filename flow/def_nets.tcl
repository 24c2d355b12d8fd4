# A DEF's text before its NETS section, the section's title line, its entries by net name,
# and the text from END NETS on
proc read_def_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [expr {[string first "\nNETS " $text] + 1}]
  set end [expr {[string first "\nEND NETS" $text] + 1}]
  if {$start == 0 || $end == 0} {
    error "$file has no NETS section"
  }
  set title_end [string first "\n" $text $start]
  set nets {}
  set name ""
  foreach line [split [string range $text [expr {$title_end + 1}] [expr {$end - 2}]] \n] {
    regexp {^\s*- (\S+)} $line - name
    dict append nets $name $line\n
  }
  return [list [string range $text 0 [expr {$start - 1}]] [string range $text $start $title_end] \
    $nets [string range $text $end end]]
}

# The same pieces written back
proc write_def_nets {file before title nets after} {
  set channel [open $file w]
  puts -nonewline $channel $before$title
  dict for {name entry} $nets {
    puts -nonewline $channel $entry
  }
  puts -nonewline $channel $after
  close $channel
}

# A NETS entry without its wires
proc strip_wires {entry} {
  set at [string first "+ ROUTED" $entry]
  if {$at < 0} {
    set at [string first "+ FIXED" $entry]
  }
  if {$at < 0} {
    return $entry
  }
  return "[string trimright [string range $entry 0 [expr {$at - 1}]]] ;\n"
}
