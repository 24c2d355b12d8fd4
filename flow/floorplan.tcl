source [file join [file dirname [info script]] common.tcl]

# Netlist and constraints
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog [file join $flow_dir synth.v]
link_design $::env(DESIGN_NAME)
read_constraints
check_constraints

# The buffers from technology mapping go, because placement buffers the nets afresh.
remove_buffers

# Synthesized area, for the report and the floorplan check
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized at RTL freeze for CORE_UTILIZATION and is fixed from then on, in whole
# row pairs and sites, so that later RTL changes keep the die, the macros and the pins.
lassign $::env(CORE_SIZE) width height
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(MAKE_TRACKS)

# The check of the floorplan reads the synthesized area from here.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block synthesized_macro_area $macro_area

write_report floorplan.txt [format "standard cells %.0f um2\nmacros %.0f um2\ncore %.2f x %.2f um\nstarting utilization %.1f%%\n" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros" $width $height $cell_area $macro_area]
save_stage floorplan
