# Cells added and instances moved by an ECO against its start layout, and its new flops
# openroad -exit eco/eco_count.tcl, with ECO_START, ECO_DESIGN, ECO_REPORT, ECO_CELL_LIMIT, ECO_MOVE_PERCENT

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isFiller] && [$inst getPlacementStatus] ne "NONE"}]
}

set start [open_block $::env(ECO_START)]
set design [open_block $::env(ECO_DESIGN)]
set cell_limit $::env(ECO_CELL_LIMIT)
set move_percent $::env(ECO_MOVE_PERCENT)
set report {}
set faults {}

foreach inst [$start getInsts] {
  if {[counted $inst]} {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set placed [array size before]

set added {}
set moved {}
set changed {}
set kept 0
foreach inst [$design getInsts] {
  if {![counted $inst]} continue
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added $inst
    continue
  }
  incr kept
  lassign $before($name) master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed "$name $master to [[$inst getMaster] getName]"
  }
}
set removed [expr {$placed - $kept}]
set move_limit [expr {int(floor($placed * $move_percent / 100.0))}]

lappend report "start layout $::env(ECO_START): $placed placed instances"
lappend report "ECO layout $::env(ECO_DESIGN)"
lappend report "cells added: [llength $added] (at most $cell_limit)"
lappend report "instances moved: [llength $moved] (at most $move_limit, $move_percent% of the placed instances)"
lappend report "instances removed: $removed"
lappend report "gates turned or resized in place: [llength $changed]"
foreach line $changed {
  lappend report "  $line"
}
if {[llength $added] > $cell_limit} {
  lappend faults "[llength $added] cells added, over $cell_limit"
}
if {[llength $moved] > $move_limit} {
  lappend faults "[llength $moved] instances moved, over $move_limit, such as [lrange $moved 0 2]"
}
if {$removed} {
  lappend faults "$removed instances of the start layout removed"
}

# A new flop sits on a clock net that the start layout already had, and a scan flop is traced
# back through its chain to a scan input. Only synchronizer stages stay out of the chains.
proc chain_of {inst} {
  set position 0
  set net [[$inst findITerm SI] getNet]
  while 1 {
    if {$net eq "NULL"} {
      return "none (open scan input)"
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        return "chain $chain, flop $position from scan_in"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      # a buffer that repair put into the chain
      set net [[$driver findITerm A] getNet]
    } elseif {[string match SDFH* $master] && [incr position] < 100000} {
      set net [[$driver findITerm SI] getNet]
    } else {
      return "none (broken at [$net getName])"
    }
  }
}

lappend report "new flops:"
set new_names {}
foreach inst $added {
  lappend new_names [$inst getName]
}
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFFHQN|DFFASRHQN)} $master]} continue
  set clock [[$inst findITerm CLK] getNet]
  set leaf [expr {$clock eq "NULL" ? "none" : [$clock getName]}]
  if {$clock eq "NULL" || [$start findNet $leaf] eq "NULL"} {
    lappend faults "[$inst getName] is not on a clock net of the start layout ($leaf)"
  } else {
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in $new_names} {
        lappend faults "clock net $leaf is driven by the new cell [[$iterm getInst] getName]"
      }
    }
  }
  if {[string match SDFH* $master]} {
    set chain [chain_of $inst]
    if {[string match none* $chain]} {
      lappend faults "[$inst getName] is in no scan chain: $chain"
    }
  } elseif {[regexp {\.u_\w*sync\.} [$inst getName]]} {
    set chain "none, a synchronizer stage"
  } else {
    set chain "none"
    lappend faults "[$inst getName] is no scan flop ($master)"
  }
  lappend report "  [$inst getName]: leaf $leaf, $chain"
}

# no new cell may drive a clock pin: the tree stays the start layout's
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] in {CLK clk}} {
        lappend faults "new cell [$inst getName] drives the clock pin of [[$load getInst] getName]"
        break
      }
    }
  }
}

if {[llength $faults]} {
  lappend report "ECO count FAIL:"
  foreach fault $faults {
    lappend report "  $fault"
  }
} else {
  lappend report "ECO count PASS"
}
set channel [open $::env(ECO_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
exit [expr {[llength $faults] ? 1 : 0}]
