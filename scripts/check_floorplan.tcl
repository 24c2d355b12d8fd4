# Floorplan and scan targets, held against a placed design (CHECK_DESIGN) and the flow settings.
# A miss that the project's open list (CHECK_PENDING) names under check-floorplan:ITEM is
# printed as open and does not fail the check; a row whose item does not miss fails it.

# Targets
set target_utilization 46.0
set target_aspect 1.5
set target_chains 16
set fabric_chain 15
set signal_layers {M2 M3 M4 M5 M6 M7}
set mesh_layers {M8 M9}
set side_flit_layer M6
set top_flit_layer M7
set edges {
  xn_ west yn_ west xp_ east yp_ east zp_ north zn_ north
  loc_ south ahb_ south irq_ south clk_ south rst_ south scan_ south
}

set faults {}
# item: the name that an open-list row may give the miss; a fault without one can't be listed
proc fault {text {item ""}} {
  lappend ::faults [list $item $text]
  puts "FAULT: $text"
}
proc um {value} { return [expr {double($value) / $::micron}] }

# Flow settings
foreach {name value} [list CORE_UTILIZATION $target_utilization CORE_ASPECT_RATIO $target_aspect \
                        SCAN_CHAINS $target_chains SCAN_FABRIC_CHAIN $fabric_chain \
                        MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers end] \
                        FLIT_SIDE_LAYER $side_flit_layer FLIT_TOP_LAYER $top_flit_layer] {
  if {$::env($name) != $value} {
    fault "setting $name is $::env($name), not $value"
  }
}

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and starting utilization
set width [um [$core dx]]
set height [um [$core dy]]
if {$width <= $height || abs($width / $height - $target_aspect) > 0.01 * $target_aspect} {
  fault [format "core %.2f x %.2f um is not a %.1f rectangle wider than tall" $width $height $target_aspect]
}
set cell_property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set macro_property [odb::dbDoubleProperty_find $block synthesized_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  fault "the design does not record its synthesized area"
} else {
  set utilization [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / ($width * $height)}]
  if {abs($utilization - $target_utilization) > 1.0} {
    fault [format "starting utilization %.1f%% is not %.1f%%" $utilization $target_utilization] starting_utilization
  }
  puts [format "outline %.2f x %.2f um, starting utilization %.1f%%" $width $height $utilization]
}

# Macros: R0 or MY, pins towards the center, keep-outs free of cells
set macros {}
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 22} {
  fault "[llength $macros] macros, not 22"
}
set keepout [expr {round($::env(MACRO_KEEPOUT) * $micron)}]
set zones {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    fault "$name is turned [$macro getOrient]"
  }
  set pins_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
  set pin_side [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x] > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  set facing [expr {([$box xMin] + [$box xMax]) / 2 < $center_x ? "east" : "west"}]
  if {$pin_side ne $facing} {
    fault "$name has its pins on the $pin_side side, away from the center"
  }
  set zone [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                 [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  lappend zones $zone
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$area xMin] <= [lindex $zone 0] && [$area yMin] <= [lindex $zone 1]
        && [$area xMax] >= [lindex $zone 2] && [$area yMax] >= [lindex $zone 3]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fault "$name has no keep-out"
  }
}

# Cells are held to the keep-outs once they are legal. Before that the blockages alone are judged.
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $rows [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
if {$legal} {
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach zone $zones {
      if {[$box xMin] < [lindex $zone 2] && [$box xMax] > [lindex $zone 0]
          && [$box yMin] < [lindex $zone 3] && [$box yMax] > [lindex $zone 1]} {
        incr intruders
        if {$intruders <= 5} {
          fault "[$inst getName] lies in a macro keep-out"
        }
      }
    }
  }
  if {$intruders > 5} {
    fault "$intruders cells lie in macro keep-outs"
  }
} else {
  puts "cells are not yet legal, so the keep-outs are judged by their blockages"
}

# Pins: edge by interface, flit pins on their layer, every signal pin on a signal layer
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ni $mesh_layers} {
          fault "supply pin $name lies on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set expected ""
  foreach {prefix edge} $edges {
    if {[string match $prefix* $name]} {
      set expected $edge
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault "pin $name is not placed"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {[$shape xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$shape xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$shape yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {$edge ne $expected} {
    fault "pin $name is on the $edge edge, not the $expected"
  }
  if {$layer ni $signal_layers} {
    fault "pin $name is on $layer"
  }
  if {[string match *_flit* $name]} {
    set flit_layer [expr {$edge in {west east} ? $side_flit_layer : $top_flit_layer}]
    if {$layer ne $flit_layer} {
      fault "flit pin $name is on $layer, not $flit_layer"
    }
  }
  incr pin_count
}
puts "$pin_count signal pins"

# Supply mesh on M8 and M9
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer $mesh_layers {
    if {![dict exists $layers $layer]} {
      fault "$net has no mesh on $layer"
    }
  }
}

# Scan chains: each from scan_in to scan_out of the same index, through scan flops alone,
# buffers and inverters between them allowed, every scan flop in exactly one chain
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [[$inst findITerm $input] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set expected_clock [expr {$chain == $fabric_chain ? "clk_fabric" : "clk_router"}]
  while 1 {
    if {$net eq "NULL"} {
      fault "chain $chain breaks after $length flops"
      break
    }
    set loads [loads_through_buffers $net]
    if {[llength $loads] != 1} {
      fault "chain $chain has [llength $loads] successors after $length flops"
      break
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "port"} {
      if {[$inst getName] ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at [$inst getName]"
      }
      break
    }
    if {[dict get $scan_flops $inst]} {
      fault "[$inst getName] is in two chains"
      break
    }
    dict set scan_flops $inst 1
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $expected_clock} {
      fault "chain $chain holds [$inst getName], which is not on $expected_clock"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  puts "chain $chain: $length flops"
  incr chains
}
if {$chains != $target_chains} {
  fault "$chains scan chains, not $target_chains"
}
set left_out [llength [dict keys [dict filter $scan_flops value 0]]]
if {$left_out} {
  fault "$left_out scan flops are in no chain"
}
foreach inst [dict keys $scan_flops] {
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [clock_root $enable] ne "scan_en"} {
    fault "[$inst getName] has its scan enable off scan_en"
    break
  }
}

# The open list: KEY REASON, a row each
set listed {}
set pending_file $::env(CHECK_PENDING)
if {![file readable $pending_file]} {
  error "no open list at $pending_file"
}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^check-floorplan:(\S+)\s+(.*)$} $line -> item reason]} {
    dict set listed $item $reason
  }
}
close $handle

set failing 0
set missed {}
foreach entry $faults {
  lassign $entry item text
  if {$item ne "" && [dict exists $listed $item]} {
    puts "OPEN: $text (check-floorplan:$item: [dict get $listed $item])"
    dict set missed $item 1
  } else {
    incr failing
  }
}
foreach item [dict keys $listed] {
  if {![dict exists $missed $item]} {
    puts "FAULT: the open list names check-floorplan:$item, which does not miss"
    incr failing
  }
}
if {$failing} {
  error "$failing faults against the floorplan and scan targets"
}
if {[dict size $missed]} {
  puts "floorplan and scan targets met but [dict size $missed] open item(s)"
} else {
  puts "floorplan and scan targets met"
}
