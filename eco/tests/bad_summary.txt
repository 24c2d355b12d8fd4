netlist build/flow/synth.v
cells 82586
registers 11484
slack buffer_read 160.0
flops allocator_state 56
