# ECO 1, class alternation at the outputs, on the routed base layout
source [file join [file dirname [info script]] eco_procs.tcl]

eco_load

proc bits {values} {
  return "[llength $values]'b[join [lreverse $values] {}]"
}

set inputs [dict create reset_n [eco_pin_net [eco_register switch_alloc_reset] QN]]
set outputs {}
set granted_inverted {}
set escape_inverted {}
set bid_inverted {}
set class_inverted {}
set loaded_nets {}

# each input port's class: its stage-1 pick's output VC is the escape VC
for {set p 0} {$p < 7} {incr p} {
  lassign [eco_probe "u_switch_alloc.pick_out_vc\[[expr {2 * $p + 1}]\]"] net polarity
  dict set inputs "class_sense\[$p\]" $net
  lappend class_inverted [expr {$polarity eq "-"}]
}

for {set q 0} {$q < 7} {incr q} {
  # class masks between each output VC's credit flag and the allocator
  for {set v 0} {$v < 3} {incr v} {
    set credit [eco_pin_net [eco_register "g_port\[$q\].u_output_port.credit_available\[$v\]"] QN]
    dict set inputs "credit_n\[[expr {3 * $q + $v}]\]" [eco_take_net $credit eco1]
    dict set outputs "open_n\[[expr {3 * $q + $v}]\]" [list net $credit]
  }

  # the output's grant and its escape grant, as the allocator computes them
  lassign [eco_probe "u_switch_alloc.out_granted\[$q\]"] net polarity
  dict set inputs "granted_sense\[$q\]" $net
  lappend granted_inverted [expr {$polarity eq "-"}]
  lassign [eco_probe "u_switch_alloc.out_granted_vc\[[expr {2 * $q + 1}]\]"] net polarity
  dict set inputs "escape_sense\[$q\]" $net
  lappend escape_inverted [expr {$polarity eq "-"}]

  # the seven input ports' bids at the output
  for {set p 0} {$p < 7} {incr p} {
    set bit [expr {7 * $q + $p}]
    lassign [eco_probe "u_switch_alloc.bid\[$bit\]"] net polarity
    dict set inputs "bid_sense\[$bit\]" $net
    lappend bid_inverted [expr {$polarity eq "-"}]
  }

  # Pointer bits: the base's next state is read inverted wherever its gate has a complement.
  # Bit 0 of each pointer is constant and has no flop.
  set neighbour ""
  for {set p 0} {$p < 7} {incr p} {
    set bit [expr {7 * $q + $p}]
    if {![info exists register_named(u_switch_alloc.output_after\[$bit\])]} {
      lappend loaded_nets ""
      continue
    }
    set pointer [eco_register "u_switch_alloc.output_after\[$bit\]"]
    set pointer_inst($bit) $pointer
    if {$neighbour eq ""} {
      set neighbour $pointer
    }
    eco_complement [eco_pin_net $pointer D]
    lassign [eco_take_pin $pointer D eco1] loaded next
    lappend loaded_nets $loaded
    dict set inputs "pointer_n\[$bit\]" [eco_pin_net $pointer QN]
    dict set inputs "loaded_sense\[$bit\]" $loaded
    dict set outputs "pointer_next\[$bit\]" [list net $next]
  }

  set pointer_flop($q) $neighbour
}

# Turned gates settle before the new flops exist. A flop starts on its neighbour's place, and
# legalizing the flops beside the turned gates pushed gates out of place, which were then turned
# back and read through two patch gates instead of one: on r27's base 28 of 40 gates stayed
# turned with the flops present, and 34 settled without them.
eco_settle_swaps

# The escape and regular pass flags of each output, on the clock leaf and scan chain of its
# pointer. Their inverted outputs are the class masks.
for {set q 0} {$q < 7} {incr q} {
  set flop [eco_flop "u_switch_alloc.escape_pass\[$q\]\$_SDFF_PP1_" $pointer_flop($q) 1]
  dict set inputs "escape_masked\[$q\]" [eco_pin_net $flop QN]
  dict set outputs "escape_pass_next\[$q\]" [list pin [$flop findITerm D]]
  set flop [eco_flop "u_switch_alloc.regular_pass\[$q\]\$_DFF_P_" $pointer_flop($q) 1]
  dict set inputs "regular_masked\[$q\]" [eco_pin_net $flop QN]
  dict set outputs "regular_pass_next\[$q\]" [list pin [$flop findITerm D]]
}
set loaded_inverted [lmap net $loaded_nets {expr {$net ne "" && [eco_turned $net]}}]
set present [lmap net $loaded_nets {expr {$net ne ""}}]

# A pointer bit whose next state stays in its true sense is read in its true sense too, where the
# base inverts its flop's output already; the patch then selects with one gate instead of two.
set pointer_positive {}
for {set bit 0} {$bit < 49} {incr bit} {
  set found 0
  if {[lindex $present $bit] && ![lindex $loaded_inverted $bit]} {
    foreach iterm [[eco_pin_net $pointer_inst($bit) QN] getITerms] {
      set inst [$iterm getInst]
      if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"
          && [[$inst findITerm Y] getNet] ne "NULL"} {
        dict set inputs "pointer_sense\[$bit\]" [[$inst findITerm Y] getNet]
        set found 1
        break
      }
    }
  }
  lappend pointer_positive $found
}

eco_patch eco1 eco1_alternate_patch [list GRANTED_INVERTED [bits $granted_inverted] \
  ESCAPE_INVERTED [bits $escape_inverted] BID_INVERTED [bits $bid_inverted] \
  CLASS_INVERTED [bits $class_inverted] POINTER_PRESENT [bits $present] \
  LOADED_INVERTED [bits $loaded_inverted] POINTER_POSITIVE [bits $pointer_positive]] $inputs $outputs
puts "eco1: [llength $eco_added] cells added"

eco_place
eco_hold eco1
eco_clear_wires eco1
eco_write
