source [file join [file dirname [info script]] common.tcl]

load_stage place
estimate_parasitics -placement

# The SRAM clock pins come off the tree builder's macro tree, which would clock them well before
# the registers. They are cut here and hung on the nearest leaf of the register tree afterwards.
set memory_clocks {}
foreach macro [find_macros] {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}

# Gated branches are listed with the free ones, so the builder balances them together.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# Only leaves of the free tree that clock registers alone qualify. A leaf behind a clock gate
# would stop the memory with it, and one that feeds clock gates runs early.
proc behind_gate {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
}
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [behind_gate $inst]} {
    continue
  }
  set feeds_gate 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      foreach load [[$output getNet] getITerms] {
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
          set feeds_gate 1
        }
      }
    }
  }
  if {!$feeds_gate} {
    lappend leaves $inst
  }
}
foreach iterm $memory_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  foreach output [$nearest getITerms] {
    if {[$output isOutputSignal]} {
      $iterm connect [$output getNet]
    }
  }
}

# Trunk: a strong buffer just inside the south edge at each clock pin drives the wire up to
# the tree's root, so that the port's own weak driver sees a short net. It takes about 40 ps
# off every insertion delay.
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($microns)}]
foreach clock {clk_router clk_fabric} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $clock -location [list $x [expr {$core_bottom + 2.0}]] \
    -buffer_name ${clock}_trunk -net_name ${clock}_trunk
}
detailed_placement

global_connect
check_macros
check_supplies
save_stage tree
