r25 hold repair at global route with the guides kept
=====================================================

A trial of one idea against the instability of the hold repair at global route: r16 and
r23 reached +15 ps of fast hold on the global route's wires and then read about -53 ps on
the global route that the ``grthold`` stage runs for the detailed router's guides. The
trial keeps the guides instead: each of the three ``grthold`` sessions runs
``global_route -start_incremental`` before ``repair_timing -hold`` and
``global_route -end_incremental`` after legalization, so that only the nets that the
repair changes get new guides. It ran on r23's ``grt`` stage (commit 711ca49, the head's
flow from a clean clone) with a copy of ``flow/grthold.tcl`` changed in those lines only,
3 threads a session, in a folder of its own, beside r24's detailed route.

The repair itself repeated r23 exactly (13, 2,143 and 310 hold buffers; +15.1, +15.0 and
+15.0 ps on the global route's SPEF). The figure after the last session is the fast
corner's hold on ``estimate_parasitics -global_routing``:

.. list-table::
   :header-rows: 1

   * - layout
     - global route of the estimate
     - fast hold WNS
   * - r23 ``grthold`` (new global route, as the flow has it)
     - in the same session as the route
     - -53.2 ps
   * - r23 ``grthold`` (the same layout)
     - guides read from the database in a new session
     - -134.5 ps (1,549 endpoints)
   * - r25 (guides kept, incremental route in each session)
     - guides read from the database, changed nets routed in the session
     - -92.4 ps

The two ways of estimating do not agree on the same layout (-53.2 against -134.5 ps), and
r16's routed extraction agreed with the first (-52.0 ps signed off at FF, -50.5 ps in the
session). The trial's -92.4 ps was read the second way, so it is better than that way's
-134.5 ps on the flow's layout, but the trial does not show what the router would make of
it. Not adopted: judging it needs a detailed route, and the ECO round after routing
(r24) repairs hold on the routed extraction in any case.

A lesson for every later stage: a timing figure on global-route parasitics is comparable
only with one estimated in the same way, from a global route run in the same session.
