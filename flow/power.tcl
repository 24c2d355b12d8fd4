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

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over the whole core and the macros, mesh on M8 and M9.
# The M8 straps sit between the M6 pairs, so the stacked vias down to M5 meet no M6 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M8 M9} {
  lassign $::env(STRAPS_$layer) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the stacked vias apart by the deck's spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply bars are on M4. Each macro draws 4 to 6 mW, several times the density of the logic,
# so its M5 straps are closer than the core's and tie into the M6 straps and the M8 mesh above it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MEMORIES) -orient {R0 MY} \
  -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
lassign $::env(MACRO_STRAPS_M5) width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen
check_supplies

save_stage power
