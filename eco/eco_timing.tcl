# Cells and slow-corner timing of one synthesized netlist, with ideal clocks
# openroad -exit eco/eco_timing.tcl, with ECO_NETLIST and ECO_SUMMARY set

set netlist $::env(ECO_NETLIST)
set summary $::env(ECO_SUMMARY)
set platform $::env(FLOW_HOME)/platforms/asap7
set platform_lib $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# slow corner, the flavours that synthesis may use
foreach vt {L R SL} {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform_lib/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform_lib/asap7sc7p5t_SEQ_${name}_SS_nldm_*.lib] 0]
}
foreach memory {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform_lib/$memory.lib
}

read_verilog $netlist
link_design coquille_rtr
read_sdc constraints/func.sdc

set out [open $summary w]
puts $out "netlist $netlist"
puts $out "cells [llength [get_cells *]]"
puts $out "registers [llength [all_registers -cells]]"

# Buffer read: the switch decision ends at the regfiles' read address and enable
set read_pins {}
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  set read_pins [concat $read_pins [get_pins [get_full_name $cell]/raddr_in*] [get_pins [get_full_name $cell]/ren_in]]
}

# Allocator state: the switch allocator's own flops
set allocator_flops {}
foreach cell [all_registers -cells] {
  if {[string match *u_switch_alloc* [get_full_name $cell]]} {
    lappend allocator_flops $cell
  }
}

if {[llength $read_pins] != 98 || [llength $allocator_flops] == 0} {
  puts "eco_timing: found [llength $read_pins] regfile read pins (98 expected) and [llength $allocator_flops] allocator flops"
  exit 1
}

foreach {group endpoints} [list buffer_read $read_pins allocator_state $allocator_flops] {
  set path [find_timing_paths -to $endpoints -path_delay max -group_path_count 1]
  if {[llength $path] != 1} {
    puts "eco_timing: no path to the $group endpoints"
    exit 1
  }
  # the kit's Liberty is in picoseconds
  puts $out [format "slack %s %.1f" $group [get_property $path slack]]
  puts $out "start $group [get_full_name [get_property $path startpoint]]"
  report_checks -to $endpoints -path_delay max -format full -fields {fanout} -digits 3
}
puts $out "flops allocator_state [llength $allocator_flops]"
close $out
