# An ECO's patch logic mapped to the kit's cells, as the flow maps the block
# yosys -c eco/eco_patch.tcl, with ECO_PATCH, ECO_TOP, ECO_PARAMETERS and ECO_MAPPED set

yosys -import

set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_args {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set lib [lindex [glob $platform_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    read_liberty -lib $lib
    lappend lib_args -liberty $lib
  }
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

read_verilog -sv $::env(ECO_PATCH)
foreach {name value} $::env(ECO_PARAMETERS) {
  chparam -set $name $value $::env(ECO_TOP)
}
synth -flatten -top $::env(ECO_TOP)
abc {*}$lib_args {*}$dont_use -D 1000
opt_clean -purge
tee -o $::env(ECO_MAPPED).stat stat
write_blif -impltf -conn $::env(ECO_MAPPED)
