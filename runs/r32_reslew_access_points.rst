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
left to run to its own limit, its outer ``make`` stopped by hand (``kill -9``, so that no
target was deleted).

Because the router can stall on a few markers, commit 8f69724 adds to the ECO session
after the route (``eco_session`` in ``flow/flow.mk``): ``flow/eco_markers.tcl`` reads the
route's marker report, takes the wires off the nets that its markers name and writes the
layout to ``markers/``; ``flow/eco_route.tcl`` routes those nets alone among held wires,
and ``flow/eco.tcl`` splices them back and checks the spliced wires for shorts before the
fill and extraction. With no marker, the session is the old one. On the small routed block
of ``tests/access``, with a report naming two nets, both were taken off, routed in one
pass with 0 markers and spliced with no short (the block's own fill then failed the
coquille supply check, as expected of another design's configuration).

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
of branches).
