#!/usr/bin/env tclsh
# Base and patched summaries side by side, with the cells added against the ECO cell limit.
# A whole new netlist carries restructuring far from the change, so the limit is reported
# here and judged on the database ECO. A missing or unreadable figure fails.
# eco_compare.tcl BASE_SUMMARY ECO_SUMMARY CELL_LIMIT

lassign $argv base_file eco_file limit
set keys {netlist cells registers {slack buffer_read} {slack allocator_state} {flops allocator_state}}

proc read_summary {file keys} {
  if {![file readable $file]} {
    puts stderr "eco_compare: no summary $file"
    exit 1
  }
  set values [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "start *" $line]} {
      continue
    }
    if {[regexp {^(netlist) (\S+)$} $line -> key value]
        || [regexp {^(cells|registers) (\d+)$} $line -> key value]
        || [regexp {^((?:slack|flops) \S+) (-?[\d.]+)$} $line -> key value]} {
      dict set values $key $value
    } else {
      puts stderr "eco_compare: unexpected line in $file: $line"
      exit 1
    }
  }
  close $handle
  foreach key $keys {
    if {![dict exists $values $key]} {
      puts stderr "eco_compare: $file has no '$key'"
      exit 1
    }
  }
  return $values
}

set base [read_summary $base_file $keys]
set eco [read_summary $eco_file $keys]

puts [format "%-24s %12s %12s %10s" figure base patched change]
foreach key [lrange $keys 1 end] {
  set before [dict get $base $key]
  set after [dict get $eco $key]
  puts [format "%-24s %12s %12s %10s" $key $before $after [format %+g [expr {$after - $before}]]]
}

set added [expr {[dict get $eco cells] - [dict get $base cells]}]
puts "cells added: $added, [expr {$added > $limit ? "over" : "within"}] the ECO limit of $limit"
