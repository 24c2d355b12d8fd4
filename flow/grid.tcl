# Supply grid: rails, straps and mesh over the core and the macros

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9. M7 carries no straps, since the
# flit pins on the north and south edges and the north-south routes need its tracks.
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

# M5 meets M8 through stacked vias whose M6 and M7 landings are as tall as their rows of cuts.
# Uncapped, the landing under a 0.8 um strap was 0.774 um of M6, over the deck's 0.64 um (M6.W.2),
# so the rows are capped and the M8 straps can be as wide as the mesh needs. The cut pitches keep
# the deck's via spacing.
set stack [list -cut_pitch {0.34 0.08} -max_rows $::env(STACK_VIA_ROWS)]
add_pdn_connect -grid core -layers {M5 M8} {*}$stack
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply bars are on M4. A regfile draws several times the density of the logic,
# so its M5 straps are closer than the core's and tie into the M6 straps and the M8 mesh above it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MEMORIES) -orient {R0 MY} \
  -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
lassign $::env(MACRO_STRAPS_M5) width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M5 M8} {*}$stack

pdngen

# Supply metal within the deck's widest M6 and M7 (0.64 um across the preferred direction)
proc check_grid_widths {} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {round(0.64 * $micron)}]
  set faults {}
  foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$wire getWires] {
        set shapes {}
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            lappend shapes [$shape getTechLayer] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
          }
        } else {
          lappend shapes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        foreach {layer x0 y0 x1 y1} $shapes {
          if {$layer eq "NULL"} {
            continue
          }
          set name [$layer getName]
          if {($name eq "M6" && $y1 - $y0 > $limit) || ($name eq "M7" && $x1 - $x0 > $limit)} {
            lappend faults [format "%s %s at (%.3f, %.3f) is %.3f x %.3f um" $net $name \
              [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
              [expr {double($x1 - $x0) / $micron}] [expr {double($y1 - $y0) / $micron}]]
          }
        }
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply shapes wider than the deck allows, such as:\n  [join [lrange $faults 0 4] "\n  "]"
  }
  puts "supply shapes within the deck's widths"
}
check_grid_widths
