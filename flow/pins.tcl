source [file join [file dirname [info script]] common.tcl]

load_stage macros 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::micron}] }
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_width [um [$core dx]]
set center_x [expr {$core_left + $core_width / 2}]
set pin_length 0.3

# Free tracks along each edge. Side pins stay off the M6 supply straps, which run the full width of the core.
# The free tracks are those of the flit layers, which the other pins share here.
proc tracks {layer direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set coordinates [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [lmap coordinate $coordinates {um $coordinate}]
}
lassign $::env(STRAPS_M6) strap_width strap_spacing strap_pitch strap_offset
set strap_band [expr {2 * $strap_width + $strap_spacing}]
proc under_strap {y} {
  set phase [expr {fmod($y - $::core_bottom - $::strap_offset + 1000 * $::strap_pitch, $::strap_pitch)}]
  return [expr {$phase > $::strap_pitch - 0.1 || $phase < $::strap_band + 0.1}]
}
foreach edge {west east} {
  dict set free $edge [lmap y [tracks $::env(FLIT_SIDE_LAYER) y] {expr {[under_strap $y] ? [continue] : $y}}]
}
foreach edge {north south} {
  dict set free $edge [tracks $::env(FLIT_TOP_LAYER) x]
}

# Places pins on evenly spread free tracks between two coordinates along an edge.
proc spread {names edge from to} {
  set candidates [lmap position [dict get $::free $edge] {
    expr {$position >= min($from, $to) && $position <= max($from, $to) ? $position : [continue]}
  }]
  if {$from > $to} {
    set candidates [lreverse $candidates]
  }
  set count [llength $names]
  if {[llength $candidates] < 2 * $count} {
    error "$edge edge between $from and $to has [llength $candidates] free tracks for $count pins"
  }
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? [llength $candidates] / 2 : round($i * ([llength $candidates] - 1.0) / ($count - 1))}]
    set position [lindex $candidates $index]
    pin [lindex $names $i] $edge $position
    lappend used $position
  }
  dict set ::free $edge [lmap position [dict get $::free $edge] {expr {$position in $used ? [continue] : $position}}]
}

proc pin {name edge position} {
  if {[$::block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  set kind [expr {[string match *_flit* $name] ? "FLIT" : "PIN"}]
  switch $edge {
    west {
      set layer $::env(${kind}_SIDE_LAYER)
      set location [list [expr {$::pin_length / 2}] $position]
    }
    east {
      set layer $::env(${kind}_SIDE_LAYER)
      set location [list [expr {$::die_width - $::pin_length / 2}] $position]
    }
    north {
      set layer $::env(${kind}_TOP_LAYER)
      set location [list $position [expr {$::die_height - $::pin_length / 2}]]
    }
    south {
      set layer $::env(${kind}_TOP_LAYER)
      set location [list $position [expr {$::pin_length / 2}]]
    }
  }
  set width [um [[$::tech findLayer $layer] getWidth]]
  set size [expr {$edge in {west east} ? [list $::pin_length $width] : [list $width $::pin_length]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  dict set ::placed $name $edge
}

# A flit port in the order of its macros: low half interleaved in and out, control, high half
proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
proc port_pins {port} {
  set names {}
  foreach bit [bits "" 0 63] {
    lappend names ${port}_in_flit$bit ${port}_out_flit$bit
  }
  lappend names ${port}_in_valid {*}[bits ${port}_in_vc 0 1] ${port}_in_head ${port}_in_tail
  lappend names {*}[bits ${port}_in_credit 0 2]
  if {$port ne "loc"} {
    lappend names ${port}_link_up
  }
  lappend names ${port}_out_ready ${port}_out_valid {*}[bits ${port}_out_vc 0 1] ${port}_out_head ${port}_out_tail
  lappend names {*}[bits ${port}_out_credit 0 2]
  foreach bit [bits "" 64 127] {
    lappend names ${port}_in_flit$bit ${port}_out_flit$bit
  }
  return $names
}

# Extent of a port's macros along the edge that carries its pins
proc extent {port axis} {
  set low 1e9
  set high -1e9
  foreach macro [find_macros] {
    if {![regexp {g_port\\?\[(\d)\\?\]\.} [$macro getName] -> index]} continue
    if {[lindex {xp xn yp yn zp zn loc} $index] ne $port} continue
    set box [$macro getBBox]
    if {$axis eq "y"} {
      set low [expr {min($low, [um [$box yMin]])}]
      set high [expr {max($high, [um [$box yMax]])}]
    } else {
      set low [expr {min($low, [um [$box xMin]])}]
      set high [expr {max($high, [um [$box xMax]])}]
    }
  }
  return [list $low $high]
}

# West and east: the X ports above the Y ports, the low half of each flit at the top of its span
foreach {edge ports} {west {xn yn} east {xp yp}} {
  foreach port $ports {
    lassign [extent $port y] low high
    spread [port_pins $port] $edge $high $low
  }
}

# North: zn west of the center and zp east of it, the low half at the outer end
lassign [extent zn x] low high
spread [port_pins zn] north $low $high
lassign [extent zp x] low high
spread [port_pins zp] north $high $low

# South: scan chain ends first, each chain's pair at its strip of the core
set chains $::env(SCAN_CHAINS)
set fabric_chain $::env(SCAN_FABRIC_CHAIN)
set router_chains [expr {$chains - 1}]
set strip [expr {$core_width / $router_chains}]
set strip_index 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $fabric_chain} continue
  set middle [expr {$core_left + ($strip_index + 0.5) * $strip}]
  spread [list "scan_in\[$chain\]"] south [expr {$middle - $strip / 2}] $middle
  spread [list "scan_out\[$chain\]"] south $middle [expr {$middle + $strip / 2}]
  incr strip_index
}

# Clocks, resets and scan controls at the center, where the clock trunk starts
spread {clk_fabric rst_fabric_n scan_mode} south [expr {$center_x - 6}] [expr {$center_x - 1}]
spread {clk_router} south [expr {$center_x - 0.5}] [expr {$center_x + 0.5}]
spread {rst_router_n scan_en} south [expr {$center_x + 1}] [expr {$center_x + 6}]

# Local port over its macros, AHB and the interrupt east of the center with the fabric chain
lassign [extent loc x] low high
spread [port_pins loc] south $low $high
set ahb {}
foreach {name width} {ahb_hsel 1 ahb_htrans 2 ahb_hwrite 1 ahb_hsize 3 ahb_hready 1 ahb_haddr 12 ahb_hwdata 32
                      ahb_hreadyout 1 ahb_hresp 1 ahb_hrdata 32} {
  lappend ahb {*}[expr {$width == 1 ? $name : [bits $name 0 [expr {$width - 1}]]}]
}
lappend ahb irq_fault "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]"
spread $ahb south [expr {$center_x + 8}] [expr {$center_x + 0.3 * $core_width}]

# Every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no place on the edges"
  }
}

set text ""
foreach edge {west east north south} {
  append text "$edge [dict size [dict filter $placed value $edge]] pins\n"
}
write_report pins.txt $text
puts $text
save_stage pins
