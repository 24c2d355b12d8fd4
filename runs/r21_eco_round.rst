r21 ECO round on r16's routed layout
====================================

The routed ECO round of commit d52d286 ran on run r16's final layout (threshold-voltage
swap done, 122,497 cells with fill) and the route stage's extraction, each session
started by hand in r16's build folder. The round is now three sessions before the
splice: hold repair at FF, slew and capacitance repair at SS, and the route of the nets
without wires. Nothing else ran on the machine during the routes except stages of
lighter runs, so the router had up to 44 GB.

Repair
------

The hold session used the fast corner alone with the repair's port budgets (the port
delays moved by the mean clock arrival, 228.1 ps for ``clk_router``) and a cap of 600
cells:

.. code-block:: text

   fast hold WNS -52.0 ps TNS -840.2 ps, 88 endpoints failing
   [INFO RSZ-0046] Found 225 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 136 hold buffers.
   ECO: 337 new cells: BUFx2_ASAP7_75t_R 337; by name: hold 337
   ECO: 337 cells added, 0 changed or moved; 654 nets to route again, 0 wires removed; 0 hold endpoints still fail before routing
   fast hold WNS 10.0 ps TNS 0.0 ps, 0 endpoints failing

Sign-off counted 101 failing endpoints at FF on r16 (33 of them port paths), the
repair's budgets 88. The slew session then loaded the slow corner alone. It read the
same 204 slew pins and 1 capacitance pin as sign-off on the route stage's extraction.
``repair_design`` with a 10% margin takes no buffer limit, so the session checks the
cap afterwards:

.. code-block:: text

   slow max slew violations 204, max capacitance violations 1
   [INFO RSZ-0034] Found 95 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 146 buffers in 97 nets.
   ECO slew: 146 cells added, 3 changed or moved; 242 nets to route again, 96 wires removed
   slow max slew violations 53, max capacitance violations 1

The 53 pins left are read with the route stage's parasitics on nets whose loads have
moved to the new buffers (the scan links ``access_read_data[3]/QN`` to ``[38]/SI`` and
the like keep their whole old wire in that file), so they say little until the nets are
routed and extracted again. Both repairs were seen only before routing.

Routing
-------

Four ways of routing the 901 nets without wires were tried. None converged.

.. list-table::
   :header-rows: 1

   * - attempt
     - what the router saw
     - result
   * - nearby nets held as special (the stage as committed)
     - 901 nets to route, 110,488 held, 6,275 farther ones left out
     - 3,660 markers after the second iteration, 601 after the last (30 min 51 s on 10
       threads, peak 26.9 GB); 334 held nets named in them were released, and the
       second ``detailed_route`` in the session stopped with DRT-0218 (guide not
       connected to design) on 256 nets
   * - the same, with every net whose wires on M1 to M3 cross a new cell grown by
       0.3 um routed again
     - 901 + 7,103 nets to route, 103,385 held
     - 74,091 markers after the first iteration (17 min, 35.7 GB), then 42,472,
       37,880 and 30,045 after the fourth (1 h 25 min in all); stopped as not converging
   * - the slew session's DEF with an incremental global route of the open nets
     - no guide was saved by the incremental global route
     - DRT-0626 (guide loading failed)
   * - plain ``detailed_route`` on the slew session's database
     - guides on all 117,660 nets
     - track assignment over 563,834 vertical and 421,983 horizontal wires, the full
       route again (r16's took 2 h 58 min); stopped

The first attempt is the best. Since the router does not take a second route in the same
session, the route now runs in passes, each a session of its own (commit 8dec073): a pass
after the first starts from the layout that the one before it left, with the routed nets
spliced in and every net named in its markers stripped of its wires. Two passes ran with
``make eco_route`` on 10 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed
     - held / left out
     - markers after 10 iterations
   * - 1
     - 901
     - 110,488 / 6,275
     - 601, on 499 nets (the same run as the first attempt, step for step)
   * - 2
     - 503
     - 94,735 / 22,426
     - 2,010, on 1,086 nets (10,763 after the first iteration)

The second pass made things worse, and the third was stopped. Its markers are mostly
shorts and end-of-line rules on M2 (1,005) and M3 (505), and they sit in two places:
941 of the 2,010 within 20 um of (145, 105) and about 500 around (115, 80), both in the
crowded centre of the crossbar and the allocators, where most of the hold buffers went.
Few of the 483 new cells are there (the largest groups, 20 um square, hold 58 and 46
cells along the west edge at 80 to 100 um), so these markers come from the released nets
routed again through the centre. Releasing only the nets named in markers leaves every
other wire of such a spot fixed, so the released nets find no room. The next step is to take the wires off every net in
a window round each cluster of the first pass's markers, and to route that window as a
whole. The ECO round stays out of the chain to GDS.

What this leaves
----------------

No routed layout came out of this run, so sign-off's figures stay those of r16. The
run did show that the hold and slew misses of r16 are small enough for the round (337
and 146 cells), and that its routing, not its repair, is what blocks it. The same
routing serves the ECO revision, whose steps were placed on r16 in run e03.
