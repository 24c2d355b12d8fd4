source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

# Slew and capacitance repair of the routed ECO round, its first session. Sign-off judges slew at
# every corner, and the slow corner has the most misses (r16: 204 pins at SS, 30 at TT, 16 at FF,
# every one of them also read on the route stage's extraction), so this session loads the slow
# corner alone. It comes before the hold session: a buffer that takes a long net's far loads off a
# register's output speeds that output up for its near loads, and in run r24, where the slew
# session came second, four scan inputs fed by such outputs missed hold by up to 17 ps at FF.
# Like the hold session, it adds at most ECO_MAX_CELLS cells, moves no old cell and takes the
# wires off every net whose pins changed or whose cells moved.
define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
read_db [file join $flow_dir final.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics

# The route stage's extraction, which still holds for every net: the final stage before this
# session swapped threshold voltages and changed no wire.
read_spef -corner slow [file join $flow_dir route.spef]

proc slew_report {stage} {
  set text [capture {report_check_types -max_slew -max_capacitance -violators}]
  set text [format "slow max slew violations %d, max capacitance violations %d\n%s" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $text]
  write_report ${stage}_slew.rpt $text
  puts [join [lrange [split $text \n] 0 20] \n]
  return $text
}
set before [slew_report eco_slew_before]

# The route stage's fill comes out, so that new and resized cells find room; the ECO stage fills
# again after routing.
remove_fillers

set block [ord::get_db_block]
record_layout
set cells_before [llength [$block getInsts]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Drivers that the resizer may not size. In r24 every pin that sign-off read over the slew limit
# after the round sat on a net driven by the QN of an SDFHx1 scan flop (the scan stage gives each
# flop the scan flop of its drive; DONT_USE_CELLS keeps the SDF* family from the resizer) towards
# a repeater 25 to 40 um away: the repeater's distance suits a buffer's drive, not the flop's. Such a flop
# takes the next drive strength of its family (x2, x3, x4) until its net meets the limits; the
# net's wires stay, so the extraction still holds for it. A net that still misses its capacitance
# limit at a driver without a larger size gets a buffer beside the driver.
proc violating_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}
set sized {}
for {set round 1} {$round <= 3} {incr round} {
  set text [capture {report_check_types -max_slew -max_capacitance -violators}]
  set resized_now 0
  set drivers {}
  foreach pin [violating_pins $text] {
    set driver [driver_of $pin]
    if {$driver ne ""} {
      lappend drivers [get_full_name $driver]
    }
  }
  foreach driver [lsort -unique $drivers] {
    set inst [get_cells -of_objects [get_pins $driver]]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {^SDFHx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
      set larger SDFHx[expr {$size + 1}]_ASAP7_75t_$vt
      replace_cell $inst $larger
      dict set sized [get_full_name $inst] $larger
      incr resized_now
    }
  }
  puts "ECO slew: sizing round $round, $resized_now scan flops one drive strength up"
  if {!$resized_now} break
}
puts "ECO slew: [dict size $sized] scan flops sized up: [lsort [dict values $sized]]"
set text [capture {report_check_types -max_capacitance -violators}]
set buffered 0
foreach pin [violating_pins $text] {
  set driver [driver_of $pin]
  if {$driver eq "" || [get_full_name $driver] ne $pin} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets -of_objects $driver] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  incr buffered
}
puts "ECO slew: $buffered buffers beside drivers over the capacitance limit"
slew_report eco_slew_sized

# repair_design takes no buffer limit, so the cap is checked once it is done
set cap $::env(ECO_MAX_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set added [expr {[llength [$block getInsts]] - $cells_before}]

set kinds [new_cells]
puts "ECO slew: $added new cells: $kinds"

# Legalize with the untouched cells locked
legalize_changed
lassign [unwire_changed] resized changed wires
puts "ECO slew: $added cells added, $resized changed or moved; $changed nets to route again,\
  $wires wires removed"
if {$added > $cap} {
  error "the slew round added $added cells, over the cap of $cap (ECO_MAX_CELLS)"
}

global_route -end_incremental -congestion_report_file [file join $reports_dir eco_slew_congestion.rpt]

slew_report eco_slew
write_def [file join $flow_dir eco_slew.def]
save_stage eco_slew
