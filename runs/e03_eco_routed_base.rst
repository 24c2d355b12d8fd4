E03 database ECOs on r16's routed layout, placed only
=====================================================

Both ECO scripts ran on run r16's routed layout (``final.odb``, RTL of commit 51adf31,
with clock tree and fill), ECO 1 first and ECO 2 on its result. No detailed routing
could be started on this machine, so the steps stopped after placement
(``ECO_ROUTE=0``), and every session ran on 4 threads. The scripts are those committed
with this record.

.. code-block:: text

   make eco-revision ECO_START=<r16>/final.odb ECO_ROUTE=0 ECO_REVISION=<build>/revision \
     FLOW_BUILD=<build>/flow NUM_CORES=4
   make scan-shift SCAN_DESIGN=<build>/revision/route.odb SCAN_BUILD=<build>/revision/scan
   make eco-count-bad ECO_START=<r16>/final.odb ECO_ROUTE=0 ECO_REVISION=<build>/revision

The first try stopped in ECO 1 when the turned gates were legalized (DPL-0036 on 23
cells). The layout is filled to the last site, and the legalizer also took the 14 new
flops, which were not placed yet, from the origin. Each step now removes the fill
first, which ``flow/eco.tcl`` puts back after routing, and a new flop starts on its
neighbour's place until the patch is placed. The second try ran through.

Figures
-------

Before matching, r16's netlist agreed with the generic netlist of the frozen RTL on all
12,422 next states (4,977 over every state of their sources), 994 outputs and 2,778
macro inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - probe wires found
     - 14 of 14, each on a net of the layout
     - 4 of 4, each exact over its 1 to 16 sources
   * - gates turned to their complement in place
     - 32 of 42
     - 2 of 8
   * - patch gates
     - 134
     - 71
   * - new flops
     - 14
     - 11
   * - cells added (limit 150)
     - 148
     - 82
   * - instances moved (limit 1%)
     - 0 of 122,497
     - 0 of 122,645
   * - nets changed, wires removed
     - 341, 193
     - 153, 70
   * - check against the patched RTL
     - 12,436 next states agree (4,977 exactly)
     - 12,447 next states agree (4,987 exactly)

Every new flop sits on the leaf net of the register beside it, driven by a buffer of
r16's tree (``count.txt``, with the load count of each leaf read from the revision):

.. list-table::
   :header-rows: 1

   * - new flops
     - leaf (sinks after the ECO)
     - chain
   * - ``contested``, ``escape_last`` of outputs 0, 2, 3, 4
     - ``clknet_leaf_253_clk_router_regs`` (24)
     - 9
   * - ``contested``, ``escape_last`` of output 5
     - ``clknet_leaf_252_clk_router_regs`` (18)
     - 9
   * - ``contested``, ``escape_last`` of output 1
     - ``clknet_leaf_252_clk_router_regs`` (18)
     - 8
   * - ``contested``, ``escape_last`` of output 6
     - ``clknet_leaf_254_clk_router_regs`` (19)
     - 8
   * - ``trunc_flag[0..2]``, ``trunc_flagged``
     - ``clknet_leaf_13_u_ahb_regs.u_bank.gated_clock`` (24)
     - 9
   * - ``trunc_flag[4..6]``
     - ``clknet_leaf_12_u_ahb_regs.u_bank.gated_clock`` (25)
     - 9
   * - ``trunc_flag[3]``
     - ``clknet_leaf_14_u_ahb_regs.u_bank.gated_clock`` (22)
     - 9
   * - ``irq_mask[4]``
     - ``clknet_4_15__leaf_clk_fabric`` (16)
     - 15
   * - both ``u_trunc_sync`` stages
     - ``clknet_4_15__leaf_clk_fabric`` (16)
     - none (synchronizer)

The scan shift simulation of the revision passed through all 16 chains, 12,419 scan
flops in all. Chain 8 has 823 flops, chain 9 has 837 and the fabric chain 108, while
the other router chains have 819 or 820. The count refused a copy of the
ECO 1 layout with one in fifty cells moved by a site (2,308 instances moved, over the
1,224 allowed).

One of ECO 1's turned gates is a hold buffer of r16 (``hold35200``, BUFx2 to INVx1), on
a pointer's next state. Its delay is now an inverter's, ahead of the patch gates.

Not done
--------

* Routing. With ``ECO_ROUTE=1`` each step's placed DEF (``placed.def``, no fill, no
  wires on the changed nets) now goes to ``flow/eco_route.tcl`` and ``flow/eco.tcl`` in
  the step's folder. Only ``make -n`` was run on that path. ECO 1's DEF was read back in
  OpenROAD with 345 nets without wires, 330 of them with two pins or more. The splice
  still reads the slew session's DEF when no input is named: ``make eco-splice-bad`` on
  r16's ``final.def`` refused its broken case with one short on M2.
* GDS, timing, the new loads on the clock leaves and sign-off of the revision, which
  all need the routed revision.
* The check is a simulation over random states for the flags' read path and ECO 1's new
  flops, as in *E02 database ECOs on the study layout*.
