# ECO 2, sticky truncation flags, on the routed base layout
source [file join [file dirname [info script]] eco_procs.tcl]

eco_load

proc bits {values} {
  return "[llength $values]'b[join [lreverse $values] {}]"
}

proc sensed {probe} {
  lassign [eco_probe $probe] net polarity
  return [list $net [expr {$polarity eq "-"}]]
}

set bank u_ahb_regs.u_bank
set slave u_ahb_regs.u_slave
set inputs [dict create bank_reset_n [eco_pin_net [eco_register register_reset] QN]]
set outputs {}
set parameters {}

# register bank: the request held by the slave, the cuts and the read data
lassign [sensed $bank.access] net inverted
dict set inputs access_sense $net
lappend parameters ACCESS_INVERTED $inverted
for {set bit 0} {$bit < 6} {incr bit} {
  dict set inputs "address_n\[$bit\]" [eco_pin_net [eco_register "$slave.request_address\[$bit\]"] QN]
}
dict set inputs write_n [eco_pin_net [eco_register $slave.request_write] QN]

set read_nets {}
for {set p 0} {$p < 7} {incr p} {
  dict set inputs "write_data_n\[$p\]" [eco_pin_net [eco_register "$slave.request_write_data\[$p\]"] QN]
  for {set k 0} {$k < 3} {incr k} {
    set cut [eco_register "$bank.cut_registered\[[expr {3 * $p + $k}]\]"]
    dict set inputs "cut_n\[[expr {3 * $p + $k}]\]" [eco_pin_net $cut QN]
  }

  # The flags take the bank's gated clock leaf from the read data register of the same bit.
  set read [eco_register "$bank.read_data\[$p\]"]
  eco_complement [eco_pin_net $read D]
  lassign [eco_take_pin $read D eco2] loaded next
  lappend read_nets $loaded
  dict set inputs "read_sense\[$p\]" $loaded
  dict set outputs "read_next\[$p\]" [list net $next]

  set flag [eco_flop "$bank.trunc_flag\[$p\]\$_SDFF_PP0_" $read 1]
  dict set inputs "flag_n\[$p\]" [eco_pin_net $flag QN]
  dict set outputs "flag_next\[$p\]" [list pin [$flag findITerm D]]
}

set flagged [eco_flop "$bank.trunc_flagged\$_SDFF_PP0_" [eco_register "$bank.read_data\[0\]"] 1]
dict set outputs flagged_next [list pin [$flagged findITerm D]]

# AHB slave: the synchronizer and the mask bit on the fabric leaf of the mask register
set mask3 [eco_register "$slave.irq_mask\[3\]"]
lassign [sensed $slave.reset] net inverted
dict set inputs slave_reset_sense $net
lappend parameters SLAVE_RESET_INVERTED $inverted
dict set inputs flagged_n [eco_pin_net $flagged QN]
set first [eco_flop "$slave.u_trunc_sync.first_stage\$_DFF_P_" $mask3 0]
dict set outputs first_stage_next [list pin [$first findITerm D]]
dict set inputs first_stage_n [eco_pin_net $first QN]
set seen [eco_flop "$slave.u_trunc_sync.data_out\$_DFF_P_" $mask3 0]
dict set outputs seen_next [list pin [$seen findITerm D]]
dict set inputs seen_n [eco_pin_net $seen QN]

set mask [eco_flop "$slave.irq_mask\[4\]\$_SDFFE_PP0P_" $mask3 1]
dict set inputs mask_n [eco_pin_net $mask QN]
dict set outputs mask_next [list pin [$mask findITerm D]]
lassign [sensed $slave.mask_write] net inverted
dict set inputs mask_write_sense $net
lappend parameters MASK_WRITE_INVERTED $inverted
dict set inputs write_bit [eco_port_net "ahb_hwdata\[4\]"]

set irq [eco_register $slave.irq_fault]
eco_complement [eco_pin_net $irq D]
lassign [eco_take_pin $irq D eco2] irq_loaded next
dict set inputs irq_sense $irq_loaded
dict set outputs irq_next [list net $next]

# status read of bit 4, outside the response to a router access
lassign [sensed $slave.respond] net inverted
dict set inputs respond_sense $net
lappend parameters RESPOND_INVERTED $inverted
dict set inputs valid_n [eco_pin_net [eco_register $slave.phase_valid] QN]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set inputs "word_n\[$bit\]" [eco_pin_net [eco_register "$slave.phase_word\[$bit\]"] QN]
}
set hrdata [eco_port_net "ahb_hrdata\[4\]"]
dict set inputs hrdata_base [eco_take_net $hrdata eco2]
dict set outputs hrdata [list net $hrdata]

eco_settle_swaps
lappend parameters READ_INVERTED [bits [lmap net $read_nets {eco_turned $net}]] IRQ_INVERTED [eco_turned $irq_loaded]

eco_patch eco2 eco2_trunc_flag_patch $parameters $inputs $outputs
puts "eco2: [llength $eco_added] cells added"

eco_place
eco_hold eco2
eco_clear_wires eco2
eco_write
