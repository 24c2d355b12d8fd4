# Wires of the base RTL that ECO 1 joins
u_switch_alloc.out_granted
u_switch_alloc.out_granted_vc[1]
u_switch_alloc.out_granted_vc[3]
u_switch_alloc.out_granted_vc[5]
u_switch_alloc.out_granted_vc[7]
u_switch_alloc.out_granted_vc[9]
u_switch_alloc.out_granted_vc[11]
u_switch_alloc.out_granted_vc[13]
u_switch_alloc.bid
u_switch_alloc.pick_out_vc[1]
u_switch_alloc.pick_out_vc[3]
u_switch_alloc.pick_out_vc[5]
u_switch_alloc.pick_out_vc[7]
u_switch_alloc.pick_out_vc[9]
u_switch_alloc.pick_out_vc[11]
u_switch_alloc.pick_out_vc[13]
