source [file join [file dirname [info script]] common.tcl]

# The markers that the ECO route left (flow/eco_reroute.tcl writes the router's report). With
# none, the routed layout stands and flow/eco.tcl fills it. Otherwise each signal net that a
# marker names loses its wires, and the layout is written to markers/eco_markers_in.def, where
# flow/eco_route.tcl routes those nets alone among held wires (its passes mode) and flow/eco.tcl
# splices them back and checks the spliced wires for shorts (flow/flow.mk, eco_session).
# The router can stall on a few markers for its last iterations: r32's ECO round route kept
# 2 markers from its 33rd iteration on.
load_stage eco_route 0
set block [ord::get_db_block]
set markers_dir [file join $flow_dir markers]
file mkdir $markers_dir
set report [file join $reports_dir eco_route_drc.rpt]
if {![file exists $report]} {
  error "the ECO route's marker report $report is missing"
}

# Each marker: its type line, then its sources (net:NAME, iterm:INST/PIN, ...) and its box
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set markers 0
set names {}
set summary {}
set current ""
foreach line $lines {
  if {[string match *violation* $line]} {
    incr markers
    set current [string trim $line]
    continue
  }
  if {![regexp {^\s*srcs:(.*)$} $line - sources]} {
    if {[regexp {bbox} $line] && $current ne ""} {
      lappend summary "$current [string trim $line]"
    }
    continue
  }
  set found 0
  foreach source [regexp -all -inline {\S+} $sources] {
    set net NULL
    if {[regexp {^net:(.+)$} $source - name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source - inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set names [$net getName] $net
    set found 1
  }
  if {!$found} {
    error "a marker names no signal net that could be routed again: [string trim $line]"
  }
}
if {[llength [lsearch -all -regexp $lines {^\s*srcs:}]] != $markers} {
  error "$report holds $markers markers but [llength [lsearch -all -regexp $lines {^\s*srcs:}]] source lines"
}
puts "ECO: the route left $markers router markers on [dict size $names] signal nets"
write_report eco_markers.txt "$markers markers on [dict size $names] nets\n[join $summary \n]\nnets: [dict keys $names]\n"
if {$markers == 0} {
  exit
}
if {[dict size $names] == 0} {
  error "$markers markers named no signal net"
}
dict for {name net} $names {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def [file join $markers_dir eco_markers_in.def]
puts "ECO: [dict size $names] nets without wires in markers/eco_markers_in.def: [dict keys $names]"
