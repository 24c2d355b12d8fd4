r26 clean build of the head routed, with the reordered ECO round
================================================================

The second clean clone of run r23 (commit 274b9d7, build folder under ``/var/cache``,
every stage to ``grthold`` from an empty folder on 3 threads, r23's figures at each
stage) went on from its detailed route, on 12 threads. No stage input before the ECO
round changed between commit 274b9d7 and the head; the ECO round's sessions ran at
commits 33ca0f0 (slew) and a646e3e (hold, route), after the changes that r24's misses
called for (commit 113e175 and the record of run r24).

Detailed route and final stage
------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - figures (the flow's own timing on the route stage's extraction)
   * - detailed route (``make route``, commit 6369e7a)
     - 0 router violations after 20 iterations (62,889 after the first, 2,405 after the
       fourth, 17 from the 14th to the 16th, 1 from the 17th to the 19th);
       2 h 17 min, 21 h 57 min of CPU, peak 42.8 GB
   * - after the route
     - slow setup -314.7 ps (TNS -306.0 ns), slow hold +8.2 ps, fast hold -24.3 ps
   * - final stage (threshold-voltage swap)
     - slow setup -314.7 to -265.4 ps, TNS -306.5 to -177.5 ns; 8,075 cells to SLVT,
       521 left for hold (guard 20 ps); fast hold -20.8 ps

r16 routed the same flow up to its tree in 22 iterations and 2 h 58 min (43.2 GB).

ECO round, reordered
--------------------

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - cells
   * - slew at SS (commit 33ca0f0), on the route stage's extraction
     - 92 pins over the slew limit, none over capacitance
     - 12 after sizing 21 scan flops (20 to x2, 1 to x3, in two rounds); 5 after the
       resizer, read on the extraction that the changed nets no longer match
     - 113 buffers on 72 nets, 1 cell resized, 22 cells changed or moved, 266 nets to
       route again
   * - hold at FF (commit f671b08), the 118 nets that the slew session changed taken out
       of the extraction; failing endpoints to 0 ps first, then the rest to 20 ps within
       the cap
     - -39.4 ps, 72 endpoints failing (TNS -601.3 ps); 2,090 under the margin
     - 0 failing after 103 buffers; +5.9 ps after 450 more, when the cap stopped the
       margin's pass
     - 553 hold buffers, 985 nets to route again

The first try of the slew session stopped in detailed placement (DPL-0036): it reads
the final stage now, whose fill was still in (commit 33ca0f0 takes it out). The first
try of the hold session had a cap of 600 cells and stopped at 302 buffers with the
same 7 endpoints failing at -26.2 ps; its route then stopped at its own check, since
one net (``net17639``, from ``hold17654`` to the new ``hold36763`` a row below) kept
guides that missed the new buffer. Commit a646e3e stretches the nearest guides over
such a cell (tried on that layout: the check then passes) and gives the hold session
a cap of its own (1,000).

With 501 buffers in place of 302 the 7 endpoints stayed exactly where they were
(-26.2 ps, TNS -48.8 ps), the worst ``g_port[5].u_input_port.g_vc[1].packet_route[0]/QN``
through one new hold buffer to the scan input of ``u_vc_alloc.owned[17]``, whose clock
comes 56 ps later. The resizer gives each endpoint under the margin one buffer before
any gets a second, so the cap ran out on the 2,088 endpoints under 20 ps first. Commit
f671b08 repairs the failing endpoints to zero first (103 buffers for 72 endpoints, none
left), then the rest to the margin within the cap; the route of the second try (commit
a646e3e's hold session, 501 buffers) was stopped a minute after its start.

The round's detailed route of the whole block started at 19:44 on 12 threads.
Its router markers after the first five iterations were 65,052, 21,299, 18,542, 2,357 and
640 (at 21:08, 84 minutes in). The machine was then replaced while the route ran, and the
build folder went with it, so the round's route, its GDS and its sign-off were not seen.
The next clean build of the head (run r27) starts again from an empty folder.
