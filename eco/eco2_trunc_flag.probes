# Wires of the base RTL that ECO 2 joins, two of them added as expressions
u_ahb_regs.u_bank.access
rtr_ahb_slave u_ahb_regs.u_slave.respond = state == STATE_RESPOND
u_ahb_regs.u_slave.reset
rtr_ahb_slave u_ahb_regs.u_slave.mask_write = local_write && phase_word == IRQ_MASK_WORD
