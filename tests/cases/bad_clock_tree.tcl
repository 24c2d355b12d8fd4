# A broken clock tree for the clock tree check: one fabric register behind a chain of sixteen
# buffers, and one leaf buffer of the tree with its output net cut away from its sinks
read_db $::env(CLOCK_DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Clock port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [[$inst findITerm $input] getNet]
      }
    }
    set net $next
  }
  return ""
}

# First fabric register in name order
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
set victim ""
foreach inst [lsort -command by_name [$block getInsts]] {
  if {[string match DFF* [[$inst getMaster] getName]]
      && [clock_root [[$inst findITerm CLK] getNet]] eq "clk_fabric"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no fabric register found"
}

set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
lassign [$victim getLocation] x y
for {set i 0} {$i < 16} {incr i} {
  set stage [odb::dbInst_create $block $buffer delay_chain_$i]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $net
  set net [odb::dbNet_create $block delay_chain_net_$i]
  $net setSigType CLOCK
  [$stage findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net

# First leaf buffer in name order loses its output net, so its sinks keep a net without a driver.
set leaf ""
foreach inst [lsort -command by_name [$block getInsts]] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set leaf $inst
    break
  }
}
if {$leaf eq ""} {
  error "no leaf buffer found"
}
[$leaf findITerm Y] disconnect

write_db $::env(CLOCK_BAD_DESIGN)
set channel [open $::env(CLOCK_BAD_DESIGN).txt w]
puts $channel "delayed [string map {\\ {}} [$victim getName]]"
puts $channel "detached [string map {\\ {}} [$leaf getName]]"
close $channel
puts "delayed [$victim getName], detached the output of [$leaf getName]"
