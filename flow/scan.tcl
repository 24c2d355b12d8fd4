source [file join [file dirname [info script]] common.tcl]

load_stage power
set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer stages stay out of the chains, so that no scan mux sits in front of a first stage.
# Their instance names come from the RTL.
set synchronizers {}
foreach file $::env(VERILOG_FILES) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {\mrtr_(?:reset_)?sync\M\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}
  foreach {match name} [regexp -all -inline $pattern $text] {
    lappend synchronizers $name
  }
}
puts "synchronizer instances: [lsort -unique $synchronizers]"

# The clock port behind a register, through clock gates and buffers
proc clock_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      } else {
        error "clock net [$net getName] is driven by $master"
      }
    }
  }
  dict set ::roots $net $root
  return $root
}
set roots {}

# Flops by clock, with those that can't be scanned counted apart
set scan_flops {router {} fabric {}}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  set path [split [$inst getName] .]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    dict incr unscanned $master
    continue
  }
  if {[llength [lmap part $path {expr {$part in $synchronizers ? 1 : [continue]}}]]} {
    dict incr unscanned "synchronizer stage"
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk_router { dict lappend scan_flops router $inst }
    clk_fabric { dict lappend scan_flops fabric $inst }
    default { error "[$inst getName] is clocked from $clock" }
  }
}

# Swap each flop for the scan flop of the same drive and flavour. SDFH has only QN, so chains invert.
proc swap {inst} {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
  set master [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavor"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $::block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  return $scan
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set enable [port_net scan_en]
foreach domain {router fabric} {
  set swapped {}
  foreach inst [dict get $scan_flops $domain] {
    set scan [swap $inst]
    [$scan findITerm SE] connect $enable
    lappend swapped $scan
  }
  dict set scan_flops $domain $swapped
}

# Tie cells beside their loads, now that the macros are in place
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
global_connect

# A quick placement gives each scan flop a location to stitch by.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

proc x_of {inst} { return [lindex [$inst getLocation] 0] }
proc y_of {inst} { return [lindex [$inst getLocation] 1] }

# Each chain climbs the west half of its strip from the south edge and comes back down the east half.
proc route_strip {insts} {
  set by_x [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $insts]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -command {apply {{a b} {expr {[y_of $b] - [y_of $a]}}}} [lrange $by_x $half end]]
  return [concat $up $down]
}

proc stitch {chain insts} {
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "scan_chain_${chain}_[llength $::stitched]"]
      $output connect $net
    }
    lappend ::stitched $inst
  }

  # The RTL ties scan_out low. The tie cell goes once it drives nothing else.
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  return [format "chain %2d %6d flops, %s to %s\n" $chain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

set stitched {}
set report ""
set chains $::env(SCAN_CHAINS)
set fabric_chain $::env(SCAN_FABRIC_CHAIN)
set router [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $scan_flops router]]
set strips [expr {$chains - 1}]
set index 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $fabric_chain} {
    append report [stitch $chain [route_strip [dict get $scan_flops fabric]]]
    continue
  }
  set first [expr {$index * [llength $router] / $strips}]
  set last [expr {($index + 1) * [llength $router] / $strips - 1}]
  append report [stitch $chain [route_strip [lrange $router $first $last]]]
  incr index
}
dict for {kind count} $unscanned {
  append report "not scanned: $count $kind\n"
}
write_report scan.txt $report
puts $report

check_constraints
check_supplies 0
save_stage scan
