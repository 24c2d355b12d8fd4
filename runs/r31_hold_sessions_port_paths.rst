r31 revision 1.1 with hold sessions that leave register paths to the slow corner
===================================================================================

Run r30, revision 1.1's first layout, signed off at -334.2 ps of setup at SS, 60.4 ps worse
than release 1.0's r28. Its record traces the difference to hold buffers that a hold
session working at the fast corner alone put on paths that fail setup at SS, and not to
the RTL. Commit dabf81b keeps both such sessions (``grthold``'s fast session and the ECO
round's hold repair) to the port paths and leaves the paths between registers and macros
to a session with both corners loaded. This run lays revision 1.1 out again with it.

Build
-----

r30's build folder was copied to ``/var/cache/coquille/r31`` without ``grthold`` and the
stages after it, and a fresh clone of dabf81b, whose RTL, constraints and flow up to the
global route are r30's, ran

.. code-block:: text

   make eco_reslew NUM_CORES=12

from 15:09. Synthesis to the global route were judged up to date by their inputs' content
and kept (r30's figures: 85,593 cells, placement -241.7 ps, global route -181.8 ps of slow
setup). ``grthold`` ran again with its changed script.

``grthold``
-----------

.. list-table::
   :header-rows: 1

   * - session
     - r31
     - r30
   * - slow (every path, SS)
     - 324 buffers, slow hold -79.3 to +15.0 ps, slow setup -173.0 ps
     - the same
   * - both (register paths, both corners)
     - 169 buffers, fast hold -68.1 to -26.2 ps, slow setup -172.9 ps
     - the same
   * - fast (r31: port paths only; r30: every path)
     - 427 buffers, fast hold -31.6 to +15.0 ps; -24.4 ps on the port paths after the
       session's new global route
     - 730 buffers

Both layouts after ``grthold``, timed in one session each with the slow and fast
libraries, the functional constraints, propagated clocks and the flow's placement
estimate of the wires (the same estimate for both, so the figures compare the two layouts
and not the route):

.. list-table::
   :header-rows: 1

   * - 
     - r31
     - r30
   * - slow setup WNS
     - -270.0 ps
     - -412.7 ps
   * - slow setup TNS
     - -299.9 ns
     - -322.2 ns
   * - the fast session's buffers on paths that fail setup at SS
     - 67 of 427
     - 317 of 730

CI rehearsal
------------

``.ci/run`` on a fresh clone of dabf81b with an empty ``HOME``: 9 passed, 0 failed, exit 0,
19 min 4 s; bench 16 of 16, mutants 29 of 30 and 19 of 20, coverage 99.315% of lines and
98.148% of branches. The same on a fresh clone of ed4dbea (this record's commits after
dabf81b change records and documents only): 9 passed, 0 failed, 18 min 41 s, the same
figures.

Route and final stage
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - r31
     - r30
     - r28 (release 1.0)
   * - route
     - 17:42
     - 0 router markers at the 28th iteration (1 h 59 min 54 s, peak 44.2 GB);
       1,065,129 um of wire, 1,496,196 vias; slow setup -279.7 ps, TNS -345.4 ns; fast
       hold -31.9 ps (the route stage's own extraction)
     - 0 at the 32nd (2 h 20 min); -489.1 ps, TNS -389.7 ns; -35.1 ps
     - 0 at the 20th (1 h 29 min); -314.7 ps
   * - final (threshold-voltage swap)
     - 17:48
     - 5,883 cells to SLVT; slow setup -251.4 ps, TNS -223.8 ns; fast hold -31.9 ps
     - 5,832 cells; -336.7 ps, TNS -236.0 ns
     - -265.4 ps

The router's markers by iteration:

.. code-block:: text

   69413 26718 24999 4498 1354 527 329 189 93 37 17 17 5 5 3 2 2 2 2 2 2 1 1 1 1 1 1 0

After the final stage the worst slow path is the VC allocator's own state loop, with no
hold buffer on it and 61 ps of clock skew against it:

.. code-block:: text

   420.4  clock network delay (propagated)
   491.9 ^ u_vc_alloc.owned[10]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
   ...
  1618.1 v u_vc_alloc.owned[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
   359.5  clock network delay (propagated) at the capture flop
    50.3  clock reconvergence pessimism
  -251.4  slack (VIOLATED)

These are the flow's own figures, not sign-off's. Release 1.0's r28 went from -265.4 ps
after its final stage to -273.8 ps at sign-off.

The layout after the final stage (``flow/picture.tcl``):

.. image:: img/r31_final.png
   :width: 600

The ECO round's sessions before its route
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - session
     - done at
     - r31
     - r30
   * - slew
     - 17:53
     - 28 scan flops sized up, 136 buffers; slow slew pins 219 to 10 on the estimate
     - 27 scan flops, 132 buffers
   * - hold, both corners, register paths (new)
     - 17:57
     - 83 endpoints failing at -32.5 ps of fast hold, 0 after 110 buffers; 556 buffers
       with the 20 ps margin, where the cap stopped it; slow setup -230.4 ps before and
       after on the session's timing (the route stage's extraction, changed nets without
       wires)
     - one fast-only session on every path: 590 buffers
   * - hold, fast corner, port paths (new)
     - 17:59
     - 31 endpoints failing at -11.5 ps, 0 after 33 buffers; 517 with the margin, where
       the cap stopped it
     - 
   * - reslew
     - 18:00, failed
     - ``estimate_parasitics -global_routing`` stopped with ``map::at`` right after
       ``global_route -start_incremental``
     - 20 drivers sized up, 7 buffers

Each hold session has the cap of ``ECO_HOLD_CELLS`` (1,000) to itself and the resizer
stops at half of it, so the two sessions together added 1,073 hold buffers against
r30's 590.

The reslew session's failure was traced as far as this, each in a session of its own
with the session's libraries, constraints, routing layers and adjustments:

.. list-table::
   :header-rows: 1

   * - layout
     - ``global_route -start_incremental``, then ``estimate_parasitics -global_routing``
   * - r31 ``final.odb``
     - passes
   * - r31 ``eco_slew.odb``
     - ``map::at`` (also with ``global_route -end_incremental`` between the two)
   * - r31 ``eco_repair_both.odb``, ``eco_repair.odb``
     - ``map::at``
   * - r30 ``eco_slew.odb``
     - passes

So the slew session's output on r31's layout, not the new hold sessions, is what the
global router's estimate cannot read. Every signal net of two pins or more has guides in
r31's ``eco_slew.odb``, ``eco_repair_both.odb`` and ``eco_repair.odb``, and their guides
are on the same layers (M1 to M7) as in the layouts that pass, and every cell of every
net lies under one of its net's guides (the ECO route's own test, ``guided`` in
``flow/eco_reroute.tcl``, finds no net in r31's or r30's ``eco_slew.odb``). The estimate
fails in the same way without ``global_route -start_incremental`` before it, and after the
nearest guide of each of the 261 pins of unwired nets that lie outside their net's guides
(all within 0.08 um of them) was stretched over the pin. Which net or pin it fails on was
not found. The chain therefore stops at ``eco_reslew`` on this layout, and
the round's route, the GDS and the sign-off have not run.

Run r32 repeated this layout from an empty folder and found the pins: scan flops sized by
the slew session kept access points on a layer where their new master has no shape
(``r32_reslew_access_points.rst``).
