# Static drop of VDD and VSS from the top level's feed points, on a placed or routed database

set flow_scripts [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_scripts common.tcl]

# psm ignores the Liberty power once every instance has its own, but needs a library loaded.
foreach memory $::env(MEMORIES) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$memory.lib
}
foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*] {
  read_liberty $library
}
read_db $::env(DROP_DESIGN)
set block [ord::get_db_block]

# M8 and M9 at 0.4 ohm a square, as the sign-off's drop check takes them
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-1

# The grid of the current settings replaces the database's own.
if {$::env(DROP_REGRID)} {
  pdngen -ripup
  source [file join $flow_scripts grid.tcl]
}

# Instance power from a sign-off power report, plus the limits file's power of each macro
proc read_toml_numbers {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach {line name value} [regexp -all -inline -line "^$pattern = (\[0-9.eE+-\]+)" $text] {
    dict set values $name $value
  }
  return $values
}
set macro_mw [read_toml_numbers $::env(DROP_LIMITS) {macro_mw\.(\S+)}]
set channel [open $::env(DROP_POWER)]
gets $channel
set count 0
set total 0.0
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage power
  if {[dict exists $macro_mw $cell]} {
    set power [expr {$power + 1e-3 * [dict get $macro_mw $cell]}]
  }
  if {$power <= 0} {
    continue
  }
  set name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $name] eq "NULL"} {
    error "$name of the power report is not in [file tail $::env(DROP_DESIGN)]"
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr count
}
close $channel
puts [format "power of %d instances, %.1f mW" $count [expr {1e3 * $total}]]

# Feed points from the sources.NET lines of a sign-off configuration
set channel [open $::env(DROP_SOURCES)]
set text [read $channel]
close $channel
set supply {VDD 0.7 VSS 0.0}
set limit [dict get [read_toml_numbers $::env(DROP_LIMITS) {(ir_drop_pct)}] ir_drop_pct]
set failed 0
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net = (.*)$" $text -> points]} {
    error "no sources.$net in $::env(DROP_SOURCES)"
  }
  set voltage [dict get $supply $net]
  set file [file join $reports_dir grid_drop_$net.sources]
  set channel [open $file w]
  set n 0
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $channel "$x,$y,0.1,$voltage"
    incr n
  }
  close $channel
  puts "$net fed at $n points"

  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages [file join $reports_dir grid_drop_$net.csv]
  analyze_power_grid -net $net -vsrc $file -voltage_file $voltages

  # Worst instance pin
  set channel [open $voltages]
  gets $channel
  set worst -1
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set place "[string map {\\ {}} $instance] ($x, $y)"
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / 0.7}]
  set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
  puts [format "%s drop %.1f mV, %.2f%% (at most %s%%) at %s: %s" $net [expr {1e3 * $worst}] $percent $limit $place $verdict]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
if {$failed} {
  error "static drop over the limit"
}
