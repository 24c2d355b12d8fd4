# Layout picture of one stage, through KLayout
set stage $::env(PICTURE_STAGE)
read_db [file join $::env(FLOW_DIR) $stage.odb]
# A DEF of its own, since the stage's DEF may be what the GDS is streamed from
set def [file join $::env(FLOW_DIR) $stage.picture.def]
write_def $def

set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set png [file join $::env(FLOW_DIR) reports $stage.png]
set marks {}
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
  set marks [list -rd marks=$::env(PICTURE_MARKS)]
}
exec klayout -zz -r [file join [file dirname [info script]] picture.py] \
  -rd layout=$def -rd lefs=[join $lefs] -rd png=$png {*}$marks
file delete $def
puts "wrote $png"
