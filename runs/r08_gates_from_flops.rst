r08 bank gates from flops, routed
=================================

The RTL of commit 84f768e in its own build folder: the input ports' flag, route and
access gates are enabled from flops, with a reset flop of their own. Synthesis and
placement ran on 6 threads, the tree, global and detailed routing on 8, with the flow of
commits 18b532e and later (``TREE_REPAIR`` off, five global-route iterations).

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - cells after synthesis
     - 83,525
     - 83,183
   * - slow setup WNS / TNS, placed
     - -39.0 ps / -3.7 ns
     - -45.8 ps / -8.2 ns
   * - slow setup WNS / TNS after the tree, before repair
     - -229.8 ps / -12.4 ns (1,064 endpoints)
     - -99.3 ps / -20.3 ns (1,471 endpoints)
   * - hold WNS after the tree, slow / fast
     - 
     - -82.2 ps / -75.5 ps (no hold repair)

The clock-gate enables no longer appear among the worst paths. The worst after the tree
now end at the VC allocator's ownership flops, from the input ports' request flags.

Timing repair after the tree ran for 45 minutes without printing its first pass, with the
process in OpenSTA's arrival search for every move, and was stopped. The tree stage was
then run again with repair switched off (``TREE_REPAIR = 0``), so the routed design
carries the tree's timing and no hold buffers. This is the largest open item of the run.

Clock tree
----------

``make clock-tree`` on the tree database, placement parasitics:

.. code-block:: text

   clock           sinks memories     min ps    mean ps     max ps  spread ps
   slow  clk_router 11413      36      285.8      327.6      382.5       96.7
   slow  clk_fabric   121       0      122.9      129.5      139.2       16.3
   fast  clk_router                    192.9                 276.4       83.5

Both limits are missed at the slow corner (793 sinks over 350 ps, the latest a regfile's
write clock at 382.5 ps) and the spread at the fast one. The tree-only trial of run r06
with the same settings had met them (276 to 339 ps). The port registers lie between -6.5
and +44.5 ps of the mean at the slow corner.

Scan
----

``make scan-shift`` on the tree database passes: 11,450 scan flops, all in the 16
chains, the longest 757 flops, chain 15 on ``clk_fabric`` with 107 (333 s).

Global routing
--------------

Five iterations without timing left overflows around the re-inject store, as in r07
(192 in 150 cells there), and the detailed router takes them on.

Detailed routing
----------------

The first iteration of the detailed router on 8 threads took 41 minutes, with a peak of
32.8 GB, and ended with 43,732 violations:

.. code-block:: text

   Completing 90% with 26702 violations.
   [INFO DRT-0267] cpu time = 05:15:15, elapsed time = 00:41:35, memory = 31223.01 (MB), peak = 32848.44 (MB)
   [INFO DRT-0199]   Number of violations = 43732.

That run was stopped in its second iteration. A second run on 12 threads with
``ROUTE_END_ITERATION=1`` stopped the router after two iterations (1 h 04 min, peak
37.3 GB), so that fill, the GDS and sign-off could run on a layout that still has
violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43732.
   [INFO DRT-0199]   Number of violations = 12458.
   Total wire length = 958959 um.
   Total number of vias = 1180414.

With parasitics extracted by the flow's own OpenRCX rules, on that layout:

.. code-block:: text

   slow setup WNS 76.7 ps TNS 0.0 ps, hold WNS -69.1 ps
   fast setup WNS 321.3 ps TNS 0.0 ps, hold WNS -65.3 ps

Setup is met with margin once wires replace the placement estimates, and hold is missed
by up to 69 ps because no hold repair has run. The violations follow from the global
route's overflow around the re-inject store, and from the dense centre. Moving the store
out of the east-west traffic, or spreading the centre, is the next change to try at
global routing. The GDS was written by the platform's merge script (155 MB).

.. image:: img/r08_route.png
   :width: 600

Repair probes
-------------

Timing repair on the tree database, 4 threads, 40 moves of the slow-corner setup repair:

.. code-block:: text

   port budgets on the reference pin (as sign-off reads them)   no move done in 5 minutes
   budgets as before the tree, clocks propagated                 20 moves in about a minute, -142.9 (an output port) to -94.8 ps
   as above, port paths left out (the flow's repair session)     20 moves in about a minute, -99.3 to -83.3 ps

In the session that had just built the tree, the same repair again spent each move in
OpenSTA's required-time search (r09, stopped), so the flow now builds the tree and repairs
it in two stages. No repaired tree has been routed yet.

Sign-off on the tree database
-----------------------------

``signoff run signoff/coquille_rtr.toml -D flow=<r08's synthesized netlist and tree
database>``, every check: lock, design, bench (16 of 16), coverage (99.8% of lines,
98.9% of branches), mutants (29 of 30 and 19 of 20; survivors: the re-inject RAM's clock
inverted and its gate enable stuck at 1), gatesim (24 of 24), size, equiv, rtl,
structure, crossings, placement, grid, macros and goals pass; frozen, antenna, rebuilt,
levels and faults have nothing to judge. Routing fails (89,182 of 89,183 signal nets
open), record has no recorded row yet, and every check that needs extracted parasitics
or a GDS cannot run. Figures of that run:

.. code-block:: text

   synth_cells=83161 die_area_um2=42860 core_area_um2=41953 cell_area_um2=12291
   SIGNOFF FAIL coquille_rtr (not signed off): 15 passed; failed: routing, power, ir, drc, lvs,
   corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

Sign-off on the routed layout
-----------------------------

``signoff run ... -D flow=<r08> --only`` placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, structure, equiv and goals, on the routed layout and its GDS. At this stop
placement, structure, equiv, grid, macros, parasitics, corners and power had passed, and
these had failed:

.. code-block:: text

   fail setup/func/SS: -0.24442 ns, g_port[2].u_input_port.br_valid -> g_port[1].u_output_port.out_flit[0];
        3717 of 24727 endpoints miss, by 335.6 ns in all
   fail hold/func/SS: -0.1161 ns, xp_in_flit[65] -> g_port[0].u_input_port.in_flit_q[65]; 1348 endpoints
   fail hold/func/FF: -0.11282 ns; 2663 endpoints
   fail slew/func/SS: 3054 pins over; worst g_port[0].u_input_port.u_access_gate.u_icg/SE 2.403 ns (at most 0.32)
   fail shorts: 643 shorts: VDD to VSS to _000005_ to _000079_, ...

Sign-off's setup figure is 320 ps worse than the flow's own extraction read (+76.7 ps):
its extraction, 5% derates and the reference-pin budgets are the ones that count, and the
difference is not explained yet. The clock gates' test enables come from ``scan_mode``,
which the flow holds constant, so no repair ever buffered that net. Routing, DRC, IR,
clocks and the constraint checks had not printed their result at this stop.
