source [file join [file dirname [info script]] common.tcl]

load_stage place
estimate_parasitics -placement

# The SRAM clock pins come off the tree builder's macro tree, which would clock them well before
# the registers. They are cut here and given buffers of their own on the register tree afterwards.
set memory_clocks {}
foreach macro [find_macros] {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}

# Clock gates
# The RTL's gates are ICGx1, each driving a root buffer as large as the tree's root. At x3 the
# gated branches run about 20 ps sooner, so that the trim below takes one more delay buffer off
# the free register trunk and every sink arrives earlier (r09's placement: mean 319 to 303 ps).
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Gated branches are listed with the free ones, so the builder balances them together.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# Long branches
# The builder leaves some buffers reaching loads 50 to 100 um away: leaves at the macro channels
# on the H-tree's last level, and the flops of the table read-data gate, which placement spreads
# between the input port and the register bank (r09: 124.6 ps of slew at the typical corner on
# 31 of them). Loads more than 35 um from their buffer are grouped and get a buffer of the same
# size, fed from the same net as the first, so that they keep their depth.
set block [ord::get_db_block]
set reach [expr {35.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set near [expr {8.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers below another buffer only: a gate's root stays alone on the gate.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set feeder [net_driver [[$inst findITerm A] getNet]]
  if {$feeder ne "" && [string match BUF* [[[$feeder getInst] getMaster] getName]]} {
    lappend tree_buffers $inst
  }
}

set splits 0
foreach inst $tree_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set far {}
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance > $reach} {
      lappend far [list $distance $load_x $load_y $iterm]
    }
  }
  if {$loads < 3 || ![llength $far]} continue

  # Farthest load first, with every far load within reach of it
  set far [lsort -real -decreasing -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] - seed_x seed_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item - load_x load_y
      if {abs($load_x - $seed_x) + abs($load_y - $seed_y) <= $reach} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest

    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$splits]
    set net [odb::dbNet_create $block clknet_split_$splits]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $net
    }
    # Beside the first buffer, so that the long wire hangs on the new buffer's own net. At the
    # loads' centre the long wire loaded the shared parent net, and on r16's routed layout such a
    # branch reached its leaves about 85 ps after its siblings (clkbuf_split_23: 126.6 ps against
    # 40.1 for the sibling clkbuf_5_18_0 at SS), which set the port registers' skew.
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set span [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    set share [expr {$span > $near ? $near / $span : 1.0}]
    $buffer setLocation [expr {int($x + $share * ($centre_x - $x))}] [expr {int($y + $share * ($centre_y - $y))}]
    $buffer setPlacementStatus PLACED
    incr splits
  }
}
puts "$splits long branches split"

# Leaves at their loads' centre
# The builder leaves some leaf buffers at one end of their flops. At the east edge such nets
# crossed the macro channel and detoured in global routing, with 116 ps of slew at the typical
# corner on the xp input port's flag registers. A leaf more than 5 um from the centre of its
# loads is moved there.
set recentred 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [$master isBlock]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
    incr loads
  }
  if {!$leaf || $loads == 0} continue
  lassign [$inst getLocation] x y
  set centre_x [expr {int($sum_x / $loads)}]
  set centre_y [expr {int($sum_y / $loads)}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > 5.0 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    $inst setLocation $centre_x $centre_y
    incr recentred
  }
}
puts "$recentred leaves moved to their loads' centre"

# Latency trim
# The builder's balancer pads branches with delay buffers from its own delay model, which here
# left the free register tree 22 ps behind the gated branches and the fault map's gate about
# 20 ps behind the rest. With the tree timed on placement parasitics, a delay buffer is taken out
# when its branch runs later than the rest of the clock by more than half the buffer's delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc branch_sinks {inst} {
  set sinks {}
  set output [clock_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return $sinks
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[[$load getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend sinks {*}[branch_sinks [$load getInst]]
    } else {
      lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  return $sinks
}

proc pin_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

set block [ord::get_db_block]
set clock_root [[$block findBTerm clk_router] getNet]
set removed 0
for {set pass 0} {$pass < 16} {incr pass} {
  set total 0.0
  set count 0
  foreach load [$clock_root getITerms] {
    foreach name [branch_sinks [$load getInst]] {
      set arrival_of($name) [pin_arrival $name]
      set total [expr {$total + $arrival_of($name)}]
      incr count
    }
  }
  set trimmed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set names [branch_sinks $inst]
    if {[llength $names] == 0 || [llength $names] == $count} continue
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + $arrival_of($name)}]
    }
    set lead [expr {$sum / [llength $names] - ($total - $sum) / ($count - [llength $names])}]
    set input [$inst findITerm A]
    set output [clock_output $inst]
    set delay [expr {[pin_arrival "[$inst getName]/[[$output getMTerm] getName]"] - [pin_arrival "[$inst getName]/A"]}]
    if {$lead <= $delay / 2} continue
    puts [format "trim %s: %d sinks %.1f ps behind the rest, buffer %.1f ps" [$inst getName] [llength $names] $lead $delay]
    set upstream [$input getNet]
    set downstream [$output getNet]
    foreach load [$downstream getITerms] {
      if {$load ne $output} {
        $load disconnect
        $load connect $upstream
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $downstream
    incr removed
    set trimmed 1
    break
  }
  if {!$trimmed} break
  estimate_parasitics -placement
}
puts "$removed delay buffers trimmed"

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
set taps {}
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
  if {$feeds_gate} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set taps $net [$iterm getInst]
    }
  }
}

# Memory clock buffers
# An SRAM clock pin loads 25 fF, as much as fifty-five registers. Hung on a leaf, it slowed the
# leaf's registers and still arrived after the leaf's own long input wire, so each memory gets
# its own buffer on the net that feeds the nearest leaves. The buffer sits at the memory's pins:
# set beside the net's driver, it pulled the pins' load through the whole wire, 50 to 80 ps.
set block [ord::get_db_block]
set memory_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set memory_pins {}
foreach iterm $memory_clocks {
  dict lappend memory_pins [$iterm getInst] $iterm
}
set count 0
dict for {macro pins} $memory_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  set best 1e18
  dict for {net driver} $taps {
    lassign [$driver getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set name memory_clock_$count
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_$name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "$count memory clock buffers"
estimate_parasitics -placement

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

# Trunk rule
# Global routing detours trunk nets round the congested centre: on r09's routed tree the
# register root came 27 ps late and one half of the gate tree 25 ps. With double spacing on
# these nets their global routes were 14% shorter and the worst trunk slew fell from 137 to
# 57 ps (run r13). The rule keeps the minimum width, because the kit's deck refuses a width that
# is an even multiple of the minimum (M4.W.3 to M7.W.3). The grt stage keeps this rule and takes
# off the builder's own.
create_ndr -name clock_trunk -spacing *2
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_(router|fabric)_trunk|delaybuf_|clkbuf_regs_|clkbuf_[0-2]_([0-9_]*_)?(clk_router|clk_router_regs|clk_fabric)$)} \
        [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach clock {clk_router clk_fabric} {
  lappend trunk_nets [[[$block findBTerm $clock] getNet] getName]
}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net $net
}
puts "clock_trunk rule on [llength [lsort -unique $trunk_nets]] nets"

detailed_placement

global_connect
check_macros
check_supplies
save_stage tree
