source [file join [file dirname [info script]] common.tcl]

load_stage floorplan 0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $micron}]
set bottom [expr {double([$core yMin]) / $micron}]
set width [expr {double([$core dx]) / $micron}]
set height [expr {double([$core dy]) / $micron}]
set center [expr {$left + $width / 2}]

# Macros by role, from their instance names
set ports {xp xn yp yn zp zn loc}
foreach macro [find_macros] {
  set name [$macro getName]
  if {[regexp {g_port\\?\[(\d)\\?\]\.u_input_port\.u_buffer\.u_ram_(lo|hi)$} $name -> port half]} {
    dict set roles [lindex $ports $port]_$half $macro
  } elseif {[regexp {g_port\\?\[(\d)\\?\]\.u_input_port\.u_table\.u_ram$} $name -> port]} {
    dict set roles [lindex $ports $port]_table $macro
  } elseif {[regexp {u_reinject\.u_store\.u_ram$} $name]} {
    dict set roles store $macro
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $roles] != 22} {
  error "found [dict size $roles] of the 22 macros"
}

proc size {role} {
  set master [[dict get $::roles $role] getMaster]
  return [list [expr {double([$master getWidth]) / $::micron}] [expr {double([$master getHeight]) / $::micron}]]
}

# The pins of every macro sit on its left edge, so MY turns them east and R0 keeps them west.
# Rows snap to the M4 track pitch so that the pins line up with the tracks.
proc put {role x y orientation} {
  set pitch 0.048
  set y [expr {$y - $pitch * floor($y / $pitch) < 1e-6 ? $y : $pitch * ($y < $::bottom + 1 ? ceil($y / $pitch) : floor($y / $pitch))}]
  set x [expr {0.001 * round($x * 1000)}]
  place_macro -macro_name [[dict get $::roles $role] getName] -location [list $x $y] -orientation $orientation -exact
}

# One column of macros stacked downwards from top
proc stack {roles x top orientation} {
  set y $top
  foreach role $roles {
    lassign [size $role] w h
    set y [expr {$y - $h}]
    put $role $x $y $orientation
    set y [expr {$y - $::env(MACRO_STACK_GAP)}]
  }
}

proc stack_height {roles} {
  set total [expr {-$::env(MACRO_STACK_GAP)}]
  foreach role $roles {
    set total [expr {$total + [lindex [size $role] 1] + $::env(MACRO_STACK_GAP)}]
  }
  return $total
}

# A row from the outer end towards the center, each macro followed by its pin channel
proc row {roles start direction y_of orientation} {
  set x $start
  foreach role $roles {
    lassign [size $role] w h
    if {$direction > 0} {
      put $role $x [$y_of $h] $orientation
      set x [expr {$x + $w + $::env(MACRO_ROW_CHANNEL)}]
    } else {
      set x [expr {$x - $w}]
      put $role $x [$y_of $h] $orientation
      set x [expr {$x - $::env(MACRO_ROW_CHANNEL)}]
    }
  }
}

proc row_width {roles} {
  set total 0.0
  foreach role $roles {
    set total [expr {$total + [lindex [size $role] 0] + $::env(MACRO_ROW_CHANNEL)}]
  }
  return $total
}

proc north {h} { return [expr {$::bottom + $::height - $h}] }
proc south {h} { return $::bottom }

# West and east edges: regfiles flush with the edge, route tables one channel further in
set regfile_width [lindex [size xn_lo] 0]
set table_width [lindex [size xn_table] 0]
set west_regfiles {xn_lo xn_hi yn_lo yn_hi}
set east_regfiles {xp_lo xp_hi yp_lo yp_hi}
set regfile_top [expr {$bottom + ($height + [stack_height $west_regfiles]) / 2}]
stack $west_regfiles $left $regfile_top MY
stack $east_regfiles [expr {$left + $width - $regfile_width}] $regfile_top R0

# North row: zn to the west of the center and zp to the east, route tables innermost
set north_half [row_width {zn_lo zn_hi zn_table}]
row {zn_lo zn_hi zn_table} [expr {$center - $north_half}] 1 north MY
row {zp_lo zp_hi zp_table} [expr {$center + $north_half}] -1 north R0

# The inner columns stay below the north row's outer macros.
set tables_height [stack_height {xn_table yn_table}]
set table_top [expr {min($bottom + ($height + $tables_height) / 2, [north [lindex [size zn_lo] 1]] - $::env(MACRO_ROW_CHANNEL))}]
set west_inner [expr {$left + $regfile_width + $::env(MACRO_COLUMN_CHANNEL)}]
set east_inner [expr {$left + $width - $regfile_width - $::env(MACRO_COLUMN_CHANNEL) - $table_width}]
stack {xn_table yn_table} $west_inner $table_top MY
stack {xp_table yp_table} $east_inner $table_top R0

# South row: the local port west of the center, the re-inject store halfway to the east tables
row {loc_lo loc_hi loc_table} [expr {$center - [row_width {loc_lo loc_hi loc_table}]}] 1 south MY
set store_width [lindex [size store] 0]
put store [expr {($center + $east_inner) / 2 - $store_width / 2}] $bottom R0

check_macros

# Keep-outs around every macro. A soft blockage along the pin side keeps the global placer's logic
# out of the pin channel, and the legalizer can still put the hold buffers there.
set keepout [expr {round($::env(MACRO_KEEPOUT) * $micron)}]
set channel [expr {round($::env(MACRO_PIN_CHANNEL) * $micron)}]
foreach macro [find_macros] {
  set box [$macro getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
  if {[$macro getOrient] eq "MY"} {
    set channel_box [list [expr {[$box xMax] + $keepout}] [$box yMin] [expr {[$box xMax] + $keepout + $channel}] [$box yMax]]
  } else {
    set channel_box [list [expr {[$box xMin] - $keepout - $channel}] [$box yMin] [expr {[$box xMin] - $keepout}] [$box yMax]]
  }
  [odb::dbBlockage_create $block {*}$channel_box] setSoft
}

set text ""
foreach role [lsort [dict keys $roles]] {
  set macro [dict get $roles $role]
  set box [$macro getBBox]
  append text [format "%-10s %-45s %8.3f %8.3f %s\n" $role [$macro getName] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] [$macro getOrient]]
}
write_report macros.txt $text
puts $text
save_stage macros
