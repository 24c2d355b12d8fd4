r32 revision 1.1 rebuilt, and the reslew session's stale access points
=====================================================================

Run r31's build folder did not survive, and ``make signoff`` on r31's flow stops in the
ECO round's reslew session with ``map::at`` from ``estimate_parasitics -global_routing``.
This run builds revision 1.1 again from an empty folder to find the pins that the global
router stops on, and then runs the round with the repair of commit 11fff6b.

Build
-----

A fresh clone of b2cf055 (the flow of r31, dabf81b, with records only after it), its
``build`` a link to ``/var/cache/coquille/r32``, ran

.. code-block:: text

   make eco_repair NUM_CORES=12

from 21:27 to 01:46 (4 h 19 min to the round's second hold session; the route 2 h 01 min,
43.9 GB peak). It repeats r31 to the figure:

.. list-table::
   :header-rows: 1

   * - 
     - r32
     - r31
   * - ``grthold`` sessions (slow, both, fast)
     - 324, 169, 427 buffers
     - 324, 169, 427
   * - route
     - 0 markers, 1,496,196 vias
     - 0 markers, 1,496,196 vias
   * - final stage, slow setup before and after the swap
     - -279.7 / -251.4 ps (TNS -344.0 / -223.8 ns in the final stage's session), fast hold -31.9 ps
     - -279.7 / -251.4 ps
   * - ECO round: scan flops sized, new cells of the slew session
     - 28, 136
     - 28, 136
   * - ECO round: hold buffers (both, fast)
     - 556, 517 (margin passes)
     - 556, 517

The routed layout repeats r31's, so r31's picture (``img/r31_final.png``) stands for
it; none was drawn again.

Cause
-----

The slew session sizes scan flops from SDFHx1 to SDFHx2 with ``replace_cell``, and the
pins keep the access points that the detailed router chose on the x1 master. SDFHx1's D
and SI pins have M1 and M2 shapes; those of SDFHx2 to x4 have M1 only. The first command
that loads the guides from the database is the reslew session's estimate (the slew and
hold sessions never load them), and the global router takes a pin's layer from its access
point. Where the net's guides miss that point on M2, it looks for the pin's M2 shapes,
finds none, and throws.

Each layout was read in a session of its own with the reslew session's libraries,
constraints, routing layers and adjustments, and its pins listed with an access point on
a layer where the pin of the present master has no shape:

.. list-table::
   :header-rows: 1

   * - r32 layout (flow of b2cf055)
     - such pins
     - of them outside their net's guides on that layer
     - ``global_route -start_incremental``, ``estimate_parasitics -global_routing``
   * - ``final.odb``
     - 0
     - 0
     - passes
   * - ``eco_slew.odb``
     - 32 (D and SI of 16 SDFHx2 flops, M2)
     - 2 (``g_port[1].u_input_port.access_read_data[35]`` D and SI)
     - ``map::at``
   * - ``eco_repair.odb``
     - 32
     - 2
     - ``map::at``

The stretch of the guides over 261 pins tried in r31 could not help, because the router
checks the old access point, not the pin. The same failure was made on a small routed
block of sixteen SDFHx1 flops, each sized to x2 and moved 1.62 um (18 such pins, the
estimate stops with ``map::at``), which ``make eco-access-bad`` now keeps. Clearing the
access points of the sized pins lets the estimate pass there (``make eco-access``).

Repair
------

Commit 11fff6b clears the access points of every cell whose master a session changed
(``unwire_changed`` in ``flow/eco_nets.tcl``), so the global router and the round's
route take the pin's own shapes, and the reslew session refuses a layout that still has
such pins before its estimate. The final stage's threshold-voltage swap keeps pin layers
(no pin of the R, L and SL masters differs).

With it, ``make eco_reslew NUM_CORES=12`` on r32's final stage ran the slew session, both
hold sessions and the reslew session again:

.. list-table::
   :header-rows: 1

   * - session (01:57 to 02:09, 12 threads)
     - r32 with 11fff6b
   * - slew
     - 28 scan flops sized (one twice), 136 new cells, 342 nets to route again
   * - hold, both corners (register paths)
     - 110 buffers for the failing endpoints, 556 with the margin, 0 failing
   * - hold, fast corner (port paths)
     - 33 buffers for the failing endpoints, 517 with the margin, 0 failing
   * - reslew
     - no pin with a stale access point; the estimate passes on 2,380 nets without
       wires; 13 drivers one size up, 6 buffers beside drivers without a larger size;
       slew over the lowered limit of 256 ps at SS on 288 pins before and 243 after
       (the session sizes only drivers of nets without wires); ``eco_reslew.odb``
       written at 02:09

The slew and hold sessions give the same counts as before the repair, since clearing
access points changes nothing they time.

The round's route
-----------------

The round's route (``make finish NUM_CORES=12``) started at 02:11 on 11fff6b and was lost
with that session at its first optimization iteration. In the next session the build
folder was there; a fresh clone of commit 60483e5 (no stage input changed since 11fff6b)
judged every stage up to ``eco_reslew`` up to date by the content of its inputs and
started the route again at 03:26, alone on the machine but for the ECO revision's
synthesis and one CI rehearsal. Its markers by iteration:

.. code-block:: text

   58529 26569 23694 4362 1665 998 640 564 371 297 175 114 98 84 83 81 81 81 63 31 24
   18 17 17 17 17 16 16 6 5 5 5 2 2 2 2 2 2 2 2 2 2 2 2 2 ...

Peak 46.8 GB. From the 33rd iteration on, 2 markers stayed (one M3 spacing, one M2
short), and the router's "stubborn tiles" iterations grew to 13 and 14 minutes each
(iterations 43 and 46); by 07:28 it had passed its 48th iteration of 64. r30's round had
also kept 2 markers for nine iterations before it reached 0 at its 30th. The router was
left to run on, its outer ``make`` stopped by hand at 07:28 (``kill -9``, so that no
target was deleted). Its 51st iteration took over 20 minutes and its 53rd (stubborn
tiles) was still at 80% after 53 minutes on five busy threads, with 2 markers, so at
09:08 the router was stopped: it could not reach its limit before the session's end, and
it wrote no layout. Commit 8f69724's marker session and the iteration limit below let
the next run stop the router on a few markers and route their nets again alone.

The round's route now stops at its 35th iteration (``ECO_ROUTE_END_ITERATION``, counted
in the stage's inputs), where r30's had reached 0 and r32's stood at 2, and the ECO
session takes what markers remain; the ECO revision's route takes the same limit.

Because the router can stall on a few markers, commit 8f69724 adds to the ECO session
after the route (``eco_session`` in ``flow/flow.mk``): ``flow/eco_markers.tcl`` reads the
route's marker report, takes the wires off the nets that its markers name and writes the
layout to ``markers/``; ``flow/eco_route.tcl`` routes those nets alone among held wires,
and ``flow/eco.tcl`` splices them back and checks the spliced wires for shorts before the
fill and extraction. With no marker, the session is the old one. On the small routed block
of ``tests/access``, with a report naming two nets, both were taken off, routed in one
pass with 0 markers and spliced with no short (the block's own fill then failed the
coquille supply check, as expected of another design's configuration).

Clock tree traced on the route stage
------------------------------------

r30's sign-off reads the port registers up to 67.6 ps from the mean at SS (release 1.0:
58.5). r32's tree is r30's (the same stages on the same inputs), so it was traced on r32's
routed layout while the round's route ran, with two threads beside it: ``make clock-tree``
on ``route.odb`` and ``route.spef``, and two scratch sessions of the same loading that
list the leaf of every input-port register over 45 ps from the mean and walk each such
leaf up to the root. At SS the own script reads 263.9 to 406.7 ps (spread 142.8 ps,
2,552 sinks over 350 ps; r30's sign-off extraction of its round's layout: 264.1 to
372.2 ps) and input-port registers up to 63.8 ps from the mean; at FF a spread of
120.5 ps.

Every input-port register over 45 ps hangs on one of four leaves, two of which hold all
but six:

.. code-block:: text

   leaf                             at (um)        fanout  arrival at its input  late port registers
   clkbuf_leaf_312_clk_router_regs  (129.1, 13.2)  17      342.9 ps              15, g_port[6] in_flit_q (54.5 to 55.0 ps)
   clkbuf_leaf_311_clk_router_regs  (130.4, 7.3)   13      343.1 ps              4, g_port[6] in_flit_q (58.1 ps)
   clkbuf_leaf_315_clk_router_regs  (145.4, 66.4)  9       348.6 ps              4, u_fault_map link-up registers (59.3 to 60.0 ps)
   clkbuf_leaf_314_clk_router_regs  (145.7, 61.3)  15      348.4 ps              2, u_fault_map (63.1 and 63.7 ps)
   register mean 322.9 ps

Leaves 312 and 315 share their path from the root (branch buffers named without their
``_clk_router_regs`` suffix):

.. code-block:: text

   clk_router_trunk14697   (126.4, 3.0)    out  35.0 ps
   delaybuf_23_clk_router  (125.8, 28.6)   out  69.7
   clkbuf_regs_0_clk_router (124.4, 85.0)   out 103.0
   clkbuf_0_clk_router_regs (124.0, 86.1)   out 127.1
   clkbuf_1_1_0            (159.4, 86.4)   out 176.8
   clkbuf_2_2_0            (185.0, 95.3)   out 211.3
   clkbuf_3_4_0            (180.6, 77.5)   out 240.8
   clkbuf_5_16_0           (183.4, 54.8)   out 272.7
   wire14696               (176.1, 55.1)   out 296.1
   clkbuf_leaf_312         (129.1, 13.2)   in  342.9, out 376.6
   clkbuf_leaf_315         (145.4, 66.4)   in  348.6, out 382.0

The late port registers sit in the south centre (the local port's input register) and the
centre (the fault map), but the tree builder gave their leaves to a branch in the east,
so their clock runs out to x = 185 um and back: 47 ps of wire lie between the wire
buffer at (176, 55) and leaf 312's input, 90 um away. A western leaf such as
``clkbuf_leaf_100_clk_router_regs`` (24.2, 103.4) reaches its input at 305.8 ps. This is a cause for the
clock misses to mend in the tree stage (these leaves hung on a branch near them); no mend
was laid out in this run.

Not run
-------

At the time of this record r32 has no GDS, no sign-off, no own-script run and no hand-off,
and revision 1.1's release bars and ECO revision have not run on it. ``make signoff``
was not run end to end. Ahead of the ECO revision, its synthesis of the patched RTL and
both steps' probe references were made in r32's folder (layout-independent targets).

CI rehearsals
-------------

``.ci/run`` on a fresh clone with an empty ``HOME``: commit 11fff6b, 11 passed, 0 failed,
19 min 28 s (bench 16 of 16, mutants 29 of 30 and 19 of 20, coverage 99.3% of lines and
98.1% of branches, ``eco-access`` and ``eco-access-bad`` pass); commit 85c743d (records
only after 11fff6b), 11 passed, 0 failed, 24 min 4 s beside the round's route on 12
threads; commit 60483e5, 11 passed, 0 failed, 19 min 16 s beside the second session's
route (bench 16 of 16, mutants 29 of 30 and 19 of 20, coverage 99.3% of lines and 98.1%
of branches); commit a98b89d (the marker session of 8f69724 and the records after it), 11
passed, 0 failed, 19 min 53 s beside the route, with the same figures.
