# The SRAM macros' setup and hold checks under the constraints' derates
#
# One flop drives an input of each memory. Its required times are read with the derates
# of SRAM_CHECKS_SDC and again with every derate removed, and the checks must come out
# 10% larger with them (Coquille-RTR specification, Timing budget). The SDC sets a
# variable named memories, so ours has another name.

set platform $::env(PLATFORM_DIR)
set work $::env(SRAM_CHECKS_DIR)
set period 1000.0

foreach library [list SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz] {
  read_liberty [file join $platform lib NLDM asap7sc7p5t_$library]
}
set memory_pins {
  fakeregfile_64x64 {rclk wclk} wen_in
  fakeram_256x64 clk we_in
  fakeram_256x128 clk we_in
}
set verilog "module sram_checks(input clk, input d);\n"
foreach {memory clocks pin} $memory_pins {
  read_liberty [file join $platform lib NLDM $memory.lib]
  append verilog "  wire ${memory}_d;\n"
  append verilog "  DFFHQNx1_ASAP7_75t_R ${memory}_flop (.CLK(clk), .D(d), .QN(${memory}_d));\n"
  set connections [list ".$pin\(${memory}_d\)"]
  foreach clock $clocks {
    lappend connections ".$clock\(clk\)"
  }
  append verilog "  $memory ${memory}_macro ([join $connections {, }]);\n"
}
append verilog "endmodule\n"
file mkdir $work
set file [open [file join $work sram_checks.v] w]
puts $file $verilog
close $file

read_verilog [file join $work sram_checks.v]
link_design sram_checks
create_clock -name clk -period $period [get_ports clk]
source $::env(SRAM_CHECKS_SDC)

proc required {pin side} {
  set path [find_timing_paths -to $pin -path_delay $side]
  if {[llength $path] != 1} {
    error "no $side path to $pin"
  }
  return [sta::time_sta_ui [$path data_required_time]]
}

set derated {}
foreach {memory clocks pin} $memory_pins {
  dict set derated $memory [list [required ${memory}_macro/$pin max] [required ${memory}_macro/$pin min]]
}
unset_timing_derate

set failed 0
foreach {memory clocks pin} $memory_pins {
  lassign [dict get $derated $memory] setup_required hold_required
  set plain_setup [expr {$period - [required ${memory}_macro/$pin max]}]
  set plain_hold [required ${memory}_macro/$pin min]
  set setup [expr {$period - $setup_required}]
  set hold $hold_required
  set verdict PASS
  if {abs($setup - 1.10 * $plain_setup) > 0.05 || abs($hold - 1.10 * $plain_hold) > 0.05} {
    set verdict FAIL
    incr failed
  }
  puts [format "%s %s/%s: setup %.2f ps (Liberty %.2f), hold %.2f ps (Liberty %.2f)" \
    $verdict $memory $pin $setup $plain_setup $hold $plain_hold]
}
if {$failed > 0} {
  puts "sram checks: FAIL, $failed memories without the 10% check derate"
  exit 1
}
puts "sram checks: PASS"
