r06 local rewrite flag, clock-tree and global-route trials
==========================================================

The RTL of commit 7bd7bee through detailed placement with timing repair, in the flow's
own build folder, 6 threads. Each input port now registers the table-rewrite flag from
the fault map's next-state value, and a VC allocator target gate opens whenever its
input VC requests while neither owning nor reserved. Synthesis took 8 minutes, the
stages through global placement 10, and placement with repair 25.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - cells after synthesis
     - 81,706
     - 82,586
   * - slow setup WNS, placed
     - -71.9 ps
     - -29.4 ps
   * - slow setup TNS, placed
     - -10.4 ns (374 endpoints)
     - -2.2 ns (148 endpoints)
   * - fast setup WNS
     - +176 ps
     - +190 ps
   * - hold WNS before the tree (slow, fast)
     - not reported
     - +8.1 ps, -12.7 ps
   * - area after placement
     - 21,537 um2, 52%
     - 21,652 um2, 52% (9,167 repair buffers)

The paths from ``table_write`` are gone. The worst now run from an output port's
control stage across the block into another port's credit counters:

.. code-block:: text

   g_port[2].u_output_port.control_stage[0] -> g_port[6].u_output_port.credit_available[1]   -29.4 ps
   u_ahb_regs.u_bank.node_id[2]             -> g_port[5].u_input_port.g_vc[0].behind[0]       -27.6 ps

Clock-tree trials
-----------------

A first tree on r05's placement (older RTL), before any repair after the tree, gave
-206 ps. Its worst paths started at the router reset synchronizer's last stage, clocked
on a late leaf (455 ps), and crossed a ten-level buffer tree into the VC allocator's
clock-gate enables, whose clock arrives at 282 ps. Timing repair on that database had not
finished its first pass after 50 minutes and was stopped. This led to the RTL changes of
r07 (a reset register per unit, the VC state gate enabled from registered state).

Three tree-only trials then ran on r06's placed database, measured by ``make
clock-tree`` (placement parasitics, no derates):

.. list-table::
   :header-rows: 1

   * - trial
     - slow min / mean / max
     - slow spread
     - fast spread
   * - LVT buffers, BUFx12 root, SRAMs on the nearest free leaf
     - 360 / 398 / 457 ps
     - 98 ps
     - 
   * - SLVT buffers, SRAMs only on leaves that clock registers alone
     - 295 / 325 / 371 ps
     - 76 ps
     - 71 ps
   * - as above, BUFx24 root and a BUFx24 trunk buffer at each clock pin
     - 276 / 297 / 339 ps
     - 63 ps
     - 62 ps

Tracing the clock paths showed why. The clock gates hang on the builder's macro tree, and
the gated branches set the insertion delay, so the register tree was padded with three
delay buffers to match. The port's own driver (the constraints' BUFx2) needed 113 ps to
reach the tree's root at the core center, which the trunk buffer cuts to about 70 ps. A
leaf that feeds clock gates runs early, and had clocked a route-table SRAM 140 ps before
the mean. The last trial passes the specification's 350 ps and 80 ps, with the port
registers between -18 and +31 ps of the mean at the slow corner.

Global-route probes
-------------------

A global route of r05's tree database with 25% of every layer held back had not finished
after 55 minutes and was stopped. Probes on r06's placed database then gave:

.. code-block:: text

   25% on M2 to M7, 3 iterations:   overflow 1,490 (M6 1,283, M4 143, M2 55)   1 min 55 s
   M2 35%, M3 25%, M4 20%, M5 15%, M6 10%, M7 10%, 10 iterations:   overflow 7   4 min 59 s

The overflow lay on M6 at x 150 to 175 um and y 20 to 100 um, over and beside the
re-inject store, which blocks M2 and M4 from the south edge up to 84 um. Every
east-west net crossing there has only M6. M7 was 6% used. The second setting is the
flow's now; moving the store out of the datapath stays an option if routing fails there.

.. image:: img/r06_place.png
   :width: 600
