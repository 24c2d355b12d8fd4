source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

# Slew of the nets that the ECO round's hold sessions changed, at the slow corner, timed on their
# global route. The hold sessions (flow/eco_repair.tcl) time the nets they change without wires, which errs on the safe side for hold but hides their length. The
# incremental global route then gives them guides round the crowded centre, among the kept
# guides of every other net, and the router follows those: in run r27 all 90 pins that sign-off
# read over the slew limit at SS sat on 12 nets that the round had changed, 9 of them the input
# net of a new hold buffer, and the round's route made them two to four times as long as on the
# route stage's layout (_010129_: 51.8 um and 11.2 fF, then 155.0 um on M5 to M7 and 34.0 fF,
# 0.525 ns at _092868_/A against the limit of 0.32 ns). Their global route's guides already held
# the detour (_010129_: guides from y = 86.6 to 135.1 um for pins from 100.7 to 113.1 um), and
# timed on its global route the round's layout read those 90 pins at 0.92 to 1.18 times the slew
# that sign-off read after the route.
# So this session times the nets without wires on their global route and gives the driver of
# each that misses a limit the next drive strength of its family until it meets it; a net whose
# driver has no larger size gets a buffer beside the driver. The resizer was tried here and
# stopped with RSZ-0074 on a net whose guides miss one of its cells (flow/eco_reroute.tcl
# stretches such guides over the cell before the route). Like the other sessions, it moves no
# old cell but the resized ones and takes the wires off every net whose pins changed or whose
# cells moved.

# The slow corner for slew, the fast one for the hold of the paths through a driver that is sized
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db [file join $flow_dir eco_repair.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A pin that keeps an access point on a layer where it has no shape stops the estimate below with
# map::at (see clear_access in flow/eco_nets.tcl)
set stale [stale_access_pins]
if {[llength $stale]} {
  error "[llength $stale] pins keep an access point on a layer without a shape of the pin:\
    [lrange $stale 0 9]"
}

# Every net on its guides. On r27's layout after the hold session, the global route read the 90
# pins that sign-off read over the limit at 0.92 to 1.18 times their slew after the round's
# route, so the drivers are sized to a limit lowered by ECO_RESLEW_MARGIN percent.
global_route -start_incremental
estimate_parasitics -global_routing
set open [open_nets]
puts "ECO reslew: [dict size $open] nets without wires, timed on their global route"
set limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_RESLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
puts [format "ECO reslew: slew limit %.1f ps (%.0f ps less %s%%)" $limit $::env(ECO_SLEW_LIMIT) \
  $::env(ECO_RESLEW_MARGIN)]

proc slew_report {stage} {
  set text [capture {report_check_types -max_slew -max_capacitance -violators}]
  set text [format "slow max slew violations %d, max capacitance violations %d\n%s" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $text]
  write_report ${stage}_slew.rpt $text
  puts [join [lrange [split $text \n] 0 20] \n]
}
slew_report eco_reslew_before

proc violating_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The drivers of the nets without wires that have a pin over a limit, by name: the driver pin
# and the net
proc open_violators {open} {
  set names {}
  foreach name [dict keys $open] {
    dict set names [string map {\\ {}} $name] 1
  }
  set drivers {}
  foreach pin [violating_pins [capture {report_check_types -max_slew -max_capacitance -violators}]] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq "" || ![dict exists $names [string map {\\ {}} [get_full_name $net]]]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name $driver] [list $driver $net]
    }
  }
  return $drivers
}

# The next drive strength of a cell's family at its threshold voltage, or nothing. The kit's
# sizes are x<n> with an optional f; sizes that the flow leaves out (x1p, xp) are not taken.
proc next_size {master} {
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> family drive fast vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_property $cell name]
    if {![regexp "^${family}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> other other_fast]} continue
    set rank [expr {2 * $other + ($other_fast eq "f")}]
    if {$rank > 2 * $drive + ($fast eq "f") && ($best eq "" || $rank < $best_drive)} {
      set best $name
      set best_drive $rank
    }
  }
  return $best
}

# Worst hold slack at the fast corner, in ps, of the paths through a pin
proc hold_slack {pin} {
  set paths [find_timing_paths -through $pin -path_delay min -corner fast]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# A larger driver is faster, and some of these nets feed the hold session's new buffers: a size
# that would take the hold slack through the driver below ECO_HOLD_MARGIN (or below what it was,
# if less) is undone, and the net gets a buffer beside the driver instead, which slows the path.
record_layout
set cells_before [llength [$block getInsts]]
set cap $::env(ECO_MAX_CELLS)
set hold_margin $::env(ECO_HOLD_MARGIN)
set sized {}
set sized_db {}
set refused {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers [open_violators $open]
  set resized_now 0
  dict for {name objects} $drivers {
    if {[dict exists $refused $name]} continue
    lassign $objects driver net
    set inst [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set larger [next_size $master]
    if {$larger eq ""} continue
    set before [hold_slack $driver]
    replace_cell $inst $larger
    set after [hold_slack $driver]
    if {$after < min($before, $hold_margin)} {
      replace_cell $inst $master
      dict set refused $name [list $driver $net]
      puts [format "ECO reslew: %s kept at %s, since %s would take its hold slack from %.1f to %.1f ps" \
        [get_full_name $inst] $master $larger $before $after]
      continue
    }
    dict set sized [get_full_name $inst] $larger
    dict set sized_db [get_full_name $inst] [sta::sta_to_db_inst $inst]
    incr resized_now
  }
  puts "ECO reslew: round $round, [dict size $drivers] drivers over the limit, $resized_now of them\
    one drive strength up"
  if {!$resized_now} break
}
puts "ECO reslew: [dict size $sized] drivers sized up: $sized"

# A driver without a larger size, or whose larger size would break hold, gets a buffer beside
# it, which takes over the whole net.
# insert_buffer refuses the resizer's global-route estimate (EST-0104), so the buffer is joined
# in the database; the flow connects its supply pins with every other cell's in flow/eco.tcl.
set left [open_violators $open]
dict for {name objects} $refused {
  dict set left $name $objects
}
puts "ECO reslew: [dict size $left] drivers over the limit without a larger size:\
  [lsort [dict keys $left]]"
set buffered 0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
dict for {name objects} $left {
  lassign $objects driver net
  set output [sta::sta_to_db_pin $driver]
  set inst [$output getInst]
  set far [$output getNet]
  incr buffered
  set buffer [odb::dbInst_create $block $buffer_master "reslew_buffer$buffered"]
  set near [odb::dbNet_create $block "reslew_net$buffered"]
  $output disconnect
  $output connect $near
  [$buffer findITerm A] connect $near
  [$buffer findITerm Y] connect $far
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  dict set open [$near getName] 1
}
puts "ECO reslew: $buffered buffers beside drivers without a larger size"
set added [expr {[llength [$block getInsts]] - $cells_before}]
set kinds [new_cells]
puts "ECO reslew: $added new cells: $kinds"
slew_report eco_reslew_repaired

legalize_changed
set farthest 0.0
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name inst} $sized_db {
  lassign [lindex $::cell_before([$inst getName]) 1] x y
  lassign [$inst getLocation] nx ny
  set farthest [expr {max($farthest, (abs($nx - $x) + abs($ny - $y)) / double($micron))}]
}
puts [format "ECO reslew: the sized cells moved at most %.2f um in legalization" $farthest]
lassign [unwire_changed] resized changed wires
puts "ECO reslew: $added cells added, $resized changed or moved; $changed nets to route again,\
  $wires wires removed"
if {$added > $cap} {
  error "the session added $added cells, over the cap of $cap (ECO_MAX_CELLS)"
}

# The changed nets keep the guides that they have. The incremental global route that the other
# sessions end with failed here twice: with GRT-0116 (congestion) on r27's layout, and with
# -allow_congestion with GRT-0183 (heap underflow in 3D maze routing) on a scan link whose flop
# had been sized and moved (r28). A sized cell stays within a few sites of its place, and the ECO
# route session stretches the nearest guides of a net over any cell outside them
# (flow/eco_reroute.tcl). A new net, between a driver and its buffer, gets guides over the box of
# its cells on the three lowest layers, as the global route gives a short net.
proc guide_new_net {net} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
    set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
    set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
  }
  set box [odb::new_Rect [grid_line $xs $x0 1] [grid_line $ys $y0 1] [grid_line $xs $x1 0] [grid_line $ys $y1 0]]
  set tech [ord::get_db_tech]
  foreach {layer via} {M1 M2 M2 M3 M3 M3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
  }
}

# The gcell line at or before (down 1) or at or after (down 0) a coordinate
proc grid_line {lines value down} {
  set best [expr {$down ? [lindex $lines 0] : [lindex $lines end]}]
  foreach line $lines {
    if {$down && $line <= $value && $line > $best} {
      set best $line
    }
    if {!$down && $line >= $value && $line < $best} {
      set best $line
    }
  }
  return $best
}

set guided 0
foreach net [$block getNets] {
  if {[string match reslew_net* [$net getName]] && ![llength [$net getGuides]]} {
    guide_new_net $net
    incr guided
  }
}
puts "ECO reslew: guides given to $guided new nets"

write_def [file join $flow_dir eco_reslew.def]
save_stage eco_reslew
