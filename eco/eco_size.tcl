# Drive strength of the ECOs' new cells, on the last step's layout before the revision's route
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow eco_nets.tcl]

# The steps map their patches at the smallest drive and place each cell at the mean of the cells it
# joins, some tens of microns from the farthest. On r28's base the revision's sign-off read setup
# at -1.24 ns at SS, from an ECO 1 flop's output at 58.8 fF (0.31 ns) through a NOR2x1 at 33.1 fF
# (0.53 ns), and 101 pins over the slew limit, all on new nets. So each new cell on a failing
# path, or driving a net over a limit, is sized up or moved to SLVT while that helps the worst
# path through it and keeps the hold slack through it. No cell is added here.
read_libraries
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The new cells, from the list of cells that the steps added (name, master, new or turned)
set new_cells {}
set channel [open $::env(ECO_CHANGED)]
foreach line [split [read $channel] \n] {
  # DEF names keep their escapes, as the database's do, so the line is not read as a list.
  lassign [regexp -all -inline {\S+} $line] name master kind
  if {$kind eq "new"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the new cell $name is not in $::env(ECO_INPUT)"
    }
    lappend new_cells $inst
  }
}
close $channel
puts "ECO size: [llength $new_cells] new cells"
if {![llength $new_cells]} {
  error "no new cell listed in $::env(ECO_CHANGED)"
}

proc output_pin {inst} {
  return [lindex [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] 0]
}

proc path_slack {pin side corner} {
  set paths [find_timing_paths -through $pin -path_delay $side -corner $corner]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Drivers of the nets with a pin over the slew or capacitance limit, by instance name
proc over_limit_drivers {} {
  set text [capture {report_check_types -max_slew -max_capacitance -violators}]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return $drivers
}

# The next drive strength of the same family and threshold voltage (flow/eco_reslew.tcl), then the
# same cell in SLVT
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

proc faster_vt {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem vt]} {
    return ""
  }
  set name ${stem}_ASAP7_75t_SL
  return [expr {[llength [get_lib_cells -quiet */$name]] ? $name : ""}]
}

# Placement estimates read the new nets shorter than their route: as in the ECO round's slew
# session, the limit is lowered by ECO_RESLEW_MARGIN percent.
set limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_RESLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]

record_layout
set hold_margin $::env(ECO_HOLD_MARGIN)
set sized [dict create]
set refused 0
for {set round 1} {$round <= 6} {incr round} {
  set changed_now 0
  set over [over_limit_drivers]
  puts "ECO size: round $round, [dict size $over] drivers over a limit"
  foreach inst $new_cells {
    set pin [output_pin $inst]
    if {$pin eq ""} continue
    set setup [path_slack $pin max slow]
    set loaded [dict exists $over [string map {\\ {}} [$inst getName]]]
    if {$setup >= 0 && !$loaded} continue
    set cell [get_cells [$inst getName]]
    set master [[$inst getMaster] getName]
    foreach candidate [list [next_size $master] [faster_vt $master]] {
      if {$candidate eq ""} continue
      set hold [path_slack $pin min fast]
      replace_cell $cell $candidate
      set setup_after [path_slack $pin max slow]
      set hold_after [path_slack $pin min fast]
      set better [expr {$setup_after > $setup + 1.0 || ($loaded && $setup_after >= min($setup, 0.0))}]
      if {!$better || $hold_after < min($hold, $hold_margin)} {
        replace_cell $cell $master
        if {$better} {
          incr refused
        }
        continue
      }
      dict set sized [$inst getName] $candidate
      incr changed_now
      break
    }
  }
  puts "ECO size: round $round, $changed_now cells changed"
  if {!$changed_now} break
}
puts "ECO size: [dict size $sized] new cells sized up or moved to SLVT, $refused changes refused for hold"
dict for {name master} $sized {
  puts "  $name $master"
}

# report_worst_slack takes no corner in this OpenROAD, so the worst path of each corner is found.
foreach {side corner label} {max slow "setup at the slow corner" min fast "hold at the fast corner"} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path for $label"
  }
  puts [format "ECO size: worst %s %.1f ps" $label [get_property [lindex $paths 0] slack]]
}
puts "ECO size: [dict size [over_limit_drivers]] drivers over a limit after sizing"

# Only the changed cells move, and no cell is added.
set cells_before [llength [$block getInsts]]
legalize_changed
lassign [unwire_changed] resized nets wires
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lindex $::cell_before($name) 1] ne [$inst getLocation] && ![dict exists $sized $name]} {
    error "$name moved, but was not sized"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "the session changed the number of cells"
}
puts "ECO size: $resized cells changed or moved, $nets nets to route again, $wires wires removed"

global_route -end_incremental
global_connect
check_placement -verbose
write_def [file rootname $::env(ECO_OUTPUT)].def
write_db $::env(ECO_OUTPUT).partial
file rename -force $::env(ECO_OUTPUT).partial $::env(ECO_OUTPUT)
