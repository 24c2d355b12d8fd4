# Shared steps of the ECO round's repair sessions (flow/eco_slew.tcl, flow/eco_repair.tcl,
# flow/eco_reslew.tcl): what a session changed, and the wires that it must take off.

# A net's pins, sorted, as instance/pin and port names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets with two pins or more and no wires: those that a session before took the wires
# off, and the new ones. A dict of names.
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      dict set open [$net getName] 1
    }
  }
  return $open
}

# Copies an extraction without the nets of a dict of names. Extracting again in a session would
# re-encode the wires and drop the router's patches (on r14's layout 210,025 patches became
# 2,096), so the sessions read the route stage's extraction and leave out the nets that no longer
# have the wires that it was made from. Returns the number of nets left out.
proc spef_without {source target nets} {
  set in [open $source r]
  set out [open $target w]
  set skip 0
  set section header
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section names
    } elseif {$section eq "names" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      if {[dict exists $nets [string map {\\ {}} $name]]} {
        set stale($index) 1
      }
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set skip [info exists stale([string range [lindex [split $line] 1] 1 end])]
      incr dropped $skip
    }
    if {!$skip} {
      puts $out $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $in
  close $out
  return $dropped
}

# Pins of every net and master and place of every cell, before a session changes them
proc record_layout {} {
  unset -nocomplain ::pins_before ::cell_before
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ::pins_before([$net getName]) [net_pins $net]
  }
  foreach inst [$block getInsts] {
    set ::cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Legalizes with the untouched cells locked, so that only new and resized cells move
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::cell_before($name)] && [lindex $::cell_before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A resized cell keeps the access points that the detailed router chose on its old master, and
# some lie on a layer where the new master's pin has no shape (D and SI of SDFHx1 have M2 shapes,
# those of SDFHx2 to x4 only M1). The global router takes the pin's layer from such a point, and
# where the net's guides miss it, estimate_parasitics -global_routing stops with map::at. Without
# access points the router takes the pin's shapes.
proc clear_access {inst} {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# Instance pins with an access point on a layer where the pin of the present master has no
# shape, as inst/pin (layer)
proc stale_access_pins {} {
  set stale {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set points [$iterm getPrefAccessPoints]
      if {![llength $points]} continue
      set mterm [$iterm getMTerm]
      set key "[$master getName]/[$mterm getName]"
      if {![info exists ::pin_layers($key)]} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
              lappend layers [$layer getName]
            }
          }
        }
        set ::pin_layers($key) [lsort -unique $layers]
      }
      foreach point $points {
        set layer [[$point getLayer] getName]
        if {$layer ni $::pin_layers($key)} {
          lappend stale "[$inst getName]/[$mterm getName] ($layer)"
          break
        }
      }
    }
  }
  return $stale
}

# Takes the wires off the nets whose pins changed and the nets on a new, resized or moved cell.
# A resized cell loses its access points. Returns the number of changed or moved old cells, of
# such nets and of wires removed.
proc unwire_changed {} {
  set block [ord::get_db_block]
  set moved {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::cell_before($name)]} {
      lappend moved $inst
    } elseif {$::cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $inst
      incr resized
      if {[lindex $::cell_before($name) 0] ne [[$inst getMaster] getName]} {
        clear_access $inst
      }
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists ::pins_before($name)] || $::pins_before($name) ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set wires 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  return [list $resized [dict size $changed] $wires]
}

# New cells by master
proc new_cells {} {
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::cell_before([$inst getName])]} {
      dict incr kinds [[$inst getMaster] getName]
    }
  }
  return $kinds
}
