source [file join [file dirname [info script]] common.tcl]

load_stage pins 0
set block [ord::get_db_block]

# Well taps and end caps, rows cut around the keep-outs
set tap $::env(TAP_CELL_NAME)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)

# A row piece too short for a tap would leave its cells beyond the tap distance, so it goes.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed row pieces without a tap"

source [file join [file dirname [info script]] grid.tcl]
check_supplies

save_stage power
