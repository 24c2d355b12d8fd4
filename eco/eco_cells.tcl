# Cells of one module, mapped with the kit's slow-corner libraries and the flow's ABC script
# yosys -c eco/eco_cells.tcl, with ECO_RTL, ECO_TOP and ECO_STAT set

yosys -import

set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_args {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib [lindex [glob $platform_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    read_liberty -lib $lib
    lappend lib_args -liberty $lib
  }
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

read_slang {*}$::env(ECO_RTL) --top $::env(ECO_TOP)
synth -flatten -top $::env(ECO_TOP)
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -D 1000
opt_clean -purge
tee -o $::env(ECO_STAT) stat
