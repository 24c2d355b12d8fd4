# Access points of resized scan flops before the ECO round's global-route estimate, on a small
# routed block (make eco-access, make eco-access-bad)
source [file join [file dirname [info script]] .. .. flow eco_nets.tcl]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach name {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
    SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$name
}
read_db $::env(ACCESS_DESIGN)
read_sdc $::env(ACCESS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set repaired [expr {$::env(ACCESS_CASE) eq "repaired"}]

set stale [stale_access_pins]
if {[llength $stale]} {
  error "access: the routed block already has pins with stale access points: $stale"
}

# Every scan flop takes the x2 master and moves by 1.62 um, as a resized flop does in the ECO
# round's legalization. The x2 master's D and SI pins have no M2 shape.
record_layout
set larger [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
set step [expr {round(1.62 * [$block getDbUnitsPerMicron])}]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} continue
  $inst swapMaster $larger
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
  incr resized
}
puts "access: $resized scan flops resized and moved"

# The repaired case takes the wires off as the ECO sessions do, which clears the access points
# of the resized cells
if {$repaired} {
  lassign [unwire_changed] changed nets wires
  puts "access: $changed cells changed, $nets nets and $wires wires taken off"
}
set stale [stale_access_pins]
puts "access: [llength $stale] pins with an access point on a layer without a shape: $stale"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set failed [catch {estimate_parasitics -global_routing} message]
puts "access: the global-route estimate [expr {$failed ? "stops: $message" : "passes"}]"

if {$repaired && ([llength $stale] || $failed)} {
  error "access: the resized flops keep stale access points or the estimate stops"
}
if {!$repaired && !([llength $stale] && $failed)} {
  error "access: the case no longer gives stale access points and a failing estimate"
}
puts "access: PASS ($::env(ACCESS_CASE))"
