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

# Outline from the synthesized area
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
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_ASPECT_RATIO)

# Height in whole row pairs and width in whole sites, so the rails close at both ends
set pair 0.54
set site 0.054
set height [expr {$pair * round(sqrt($core_area / $aspect) / $pair)}]
set width [expr {$site * round($core_area / $height / $site)}]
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
