E02 database ECOs on the study layout
=====================================

The two ECO scripts ran, ECO 1 and then ECO 2 on its result, on the placed layout of a
study build from the RTL of commit fb3c78d, which has no wire stage but the same
register names in the switch allocator, the output ports and the AHB registers as the
base. The routed base did not exist yet, so the scripts stopped after legalization
(``ECO_ROUTE=0``). The placed layout has no clock tree, so every clock net that a new
flop joins is still the port's net or the bank's gated clock. The scripts are those
committed with this record.

.. code-block:: text

   make eco-revision ECO_START=<study>/place.odb ECO_ROUTE=0 ECO_FROM=<export of fb3c78d> \
     ECO_REVISION=<build>/revision NUM_CORES=4
   make scan-shift SCAN_DESIGN=<build>/revision/eco2_trunc_flag/eco2_trunc_flag.odb
   make eco-count-bad ECO_START=<study>/place.odb ECO_ROUTE=0 ECO_REVISION=<build>/revision

Figures
-------

Before matching, the study layout's netlist agreed with the generic netlist of its RTL
on all 11,476 next states, 994 outputs and 2,778 macro inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - probe wires found
     - 13 of 14 on one net, ``out_granted_vc[7]`` as the NAND of two nets
     - 4 of 4, each exact over its 1 to 16 sources
   * - gates turned to their complement in place
     - 37 of 42
     - 4 of 8
   * - patch gates
     - 124, and the NAND
     - 70
   * - new flops
     - 14
     - 11
   * - cells added (limit 150)
     - 139
     - 81
   * - instances moved (limit 1%)
     - 0 of 92,825
     - 0 of 92,959
   * - check against the patched RTL
     - 11,490 next states agree (4,038 exactly)
     - 11,501 next states agree (4,048 exactly)

Three earlier tries on the same layout changed the scripts. The first put the mask gate
between a credit flop and the scan chain that ran through its output, and the count's
chain trace broke there; the chain link now stays on the flop. The second let turned
gates move when they no longer fitted, which moved 8 cells for ECO 1 and 4 for ECO 2; a
gate that cannot be turned in place is now turned back, so that no cell of the start
layout moves. The third had ABC map ECO 1 as well, 126 gates against the 124 drawn now,
with a count that moved with every parameter of the patch.

Each new flop, with its clock net and its place in a chain (``count.txt``):

.. code-block:: text

   u_switch_alloc.contested\[0\]$_SDFF_PP0_: leaf clk_router, chain 10, flop 55 from scan_in
   u_switch_alloc.contested\[1\]$_SDFF_PP0_: leaf clk_router, chain 9, flop 663 from scan_in
   u_ahb_regs.u_bank.trunc_flag\[0\]$_SDFF_PP0_: leaf u_ahb_regs.u_bank.gated_clock, chain 10, flop 15 from scan_in
   u_ahb_regs.u_bank.trunc_flagged$_SDFF_PP0_: leaf u_ahb_regs.u_bank.gated_clock, chain 10, flop 14 from scan_in
   u_ahb_regs.u_slave.u_trunc_sync.first_stage$_DFF_P_: leaf clk_fabric, none, a synchronizer stage
   u_ahb_regs.u_slave.irq_mask\[4\]$_SDFFE_PP0P_: leaf clk_fabric, chain 15, flop 103 from scan_in

The sign-off command's ``frozen`` check on the revision (``--only frozen``, with the study
layout as the start) passed on ports, pins, pin order, outline, placement and clock tree,
the 25 new registers being its only changes. It failed on its one exception that matched
nothing, ``FILLER_*``, since the placed layout has no fill yet.

The scan shift simulation of the layout with both ECOs passed through all 16 chains
(11,473 scan flops, chain 9 with 763 flops, chain 10 with 772 and the fabric chain
with 108). The count refused a copy of the ECO 1 layout with one in fifty cells moved
by a site: 1,715 instances moved, over the 928 allowed.

ECO 1 on an earlier routed layout
---------------------------------

The base's build folder still held a routed layout from before the wire stage, with a
clock tree and fill. Its netlist agreed with the study RTL on every register, output and
macro input. ECO 1 ran on it with incremental global routing, under a test wrapper (kept in the build
folder, not in the project) that replaced ``detailed_route`` with a message, since no
detailed routing may be started on this machine for a trial. It found all 14 probe bits
again (``out_granted_vc[7]`` once more as the NAND of two nets), turned 34 of the 42
pointer gates in place, added 144 cells (129 patch gates, the NAND and 14 flops) and moved
no instance. Each new flop took a leaf of the tree, such as
``clknet_leaf_221_clk_router_regs`` for the flops of outputs 5 and 6. Wires were removed
on 197 of the 341 changed nets, and global routing ended with congestion (GRT-0115), which
was not compared with the base's. Fill went back in with 129,583 cells, 41 fewer than the
base's 129,624.

A turned gate that the legalizer only flipped was turned back with its orientation set
after its place, and ODB then moved its box onto the row below, over a repair buffer
(DPL-0033). The orientation is now set first, and the script stops if any cell of the
start layout has moved.

Not done
--------

* Detailed routing, GDS and the timing of a changed layout were not run, so router
  violations and slack before and after are still unknown.
* The check is a simulation, not a proof: 4,048 of 11,501 next states were compared
  over every state of their sources, among them the flags, the mask bit and the
  interrupt, but the flags' read path and ECO 1's new flops over 4,096 random states,
  in which a read of the flag address hardly occurs. Sign-off's equivalence is still
  to be run on the routed revision.
