# The LEF abstract against the database: every pin with its layer and shape, and an obstruction
# over every layer that the layout occupies
source [file join [file dirname [info script]] common.tcl]

read_db $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef_file $::env(HANDOFF_CHECK_LEF)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}
proc rect {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same {a b} {
  foreach p $a q $b {
    if {abs($p - $q) > 0.0005} {
      return 0
    }
  }
  return 1
}

# LEF pins and obstructions: {name {layer {rect ...}}} and {layer {rect ...}}
set channel [open $lef_file]
set pins {}
set obstructions {}
set section ""
set layer ""
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set pins $pin {}
    }
    OBS {
      set section obs
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      } elseif {$section eq "obs" && [llength $words] == 1} {
        set section ""
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set box [lrange $words 1 4]
      if {$section eq "pin"} {
        dict lappend pins $pin $layer $box
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $box
      }
    }
  }
}
close $channel

# Outline
set die [$block getDieArea]
if {![info exists size] || ![same $size [list [um [$die dx]] [um [$die dy]]]]} {
  fault "SIZE is [expr {[info exists size] ? $size : {missing}}], the die is [um [$die dx]] by [um [$die dy]] um"
}

# Pins, supply pins among them
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    fault "pin $name is missing"
    continue
  }
  set shapes [dict get $pins $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set found 0
      foreach {lef_layer lef_box} $shapes {
        if {$lef_layer eq $layer && [same $lef_box [rect $box]]} {
          set found 1
          break
        }
      }
      if {!$found} {
        fault "pin $name lacks its $layer shape at [rect $box]"
      }
    }
  }
  dict unset pins $name
  incr checked
}
foreach name [dict keys $pins] {
  fault "pin $name is not a port of the block"
}

# Extent of each routing layer: signal wires, special wires, pins, and the shapes of the cells and
# macros placed
proc extend {layer x0 y0 x1 y1} {
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  set name [$layer getName]
  if {[dict exists $::extent $name]} {
    lassign [dict get $::extent $name] a b c d
    dict set ::extent $name [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
  } else {
    dict set ::extent $name [list $x0 $y0 $x1 $y1]
  }
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set extent {}
set decoder [odb::dbWireDecoder]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $points} {
      lassign [$decoder getPoint] x y
      extend [$decoder getLayer] $x $y $x $y
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        extend [$via getTopLayer] {*}[corners $sbox]
        extend [$via getBottomLayer] {*}[corners $sbox]
      } else {
        extend [$sbox getTechLayer] {*}[corners $sbox]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      extend [$box getTechLayer] {*}[corners $box]
    }
  }
}
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_layers [$master getName]]} {
    set layers {}
    foreach box [$master getObstructions] {
      lappend layers [$box getTechLayer]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [$box getTechLayer]
        }
      }
    }
    dict set master_layers [$master getName] [lsort -unique $layers]
  }
  foreach layer [dict get $master_layers [$master getName]] {
    if {$layer ne "NULL"} {
      extend $layer {*}[corners [$inst getBBox]]
    }
  }
}

# Each occupied layer's extent lies inside one obstruction of that layer, or else every point of
# a 1 um grid over it lies inside some obstruction.
proc covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box a b c d
    if {$a <= $x0 + 0.0005 && $b <= $y0 + 0.0005 && $c >= $x1 - 0.0005 && $d >= $y1 - 0.0005} {
      return 1
    }
  }
  for {set x $x0} {$x <= $x1} {set x [expr {$x + 1.0}]} {
    for {set y $y0} {$y <= $y1} {set y [expr {$y + 1.0}]} {
      set inside 0
      foreach box $boxes {
        lassign $box a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}
set layers_checked {}
foreach layer [lsort [dict keys $extent]] {
  lassign [dict get $extent $layer] x0 y0 x1 y1
  set area [list [um $x0] [um $y0] [um $x1] [um $y1]]
  if {![dict exists $obstructions $layer]} {
    fault "$layer holds shapes over $area but has no obstruction"
  } elseif {![covered [dict get $obstructions $layer] {*}$area]} {
    fault "$layer obstructions leave part of $area open"
  }
  lappend layers_checked $layer
}

puts "$lef_file: $checked pins, obstructions checked on [join $layers_checked {, }]"
if {[llength $faults]} {
  error "the LEF abstract disagrees with $design in [llength $faults] places"
}
puts "LEF abstract agrees with the database"
