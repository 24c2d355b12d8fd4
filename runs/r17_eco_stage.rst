r17 ECO stage on r14's routed layout
=====================================

A hold-only ECO round on run r14's routed database (RTL of commit 51adf31, flow of commit
fe8f8b3), with the ECO stage of commit df34c60. Every session ran on 4 threads inside a
memory cgroup of 14 GB, because the base run's full detailed route needed the rest of the
machine.

The stage is now three sessions. ``eco_repair`` times the routed layout on the route stage's
extraction, repairs hold at the fast corner under a cap on new cells, legalizes with every old cell locked and takes
the wires off the nets whose pins changed. ``eco_route`` starts from the repair stage's DEF
and routes only the nets without wires. The nets near them are made special, with their
wires copied as special shapes, so that the router treats them as fixed. ``eco`` then
splices the routed nets into the repair stage's DEF, checks for shorts against the kept
wires, fills and extracts. ``make timing-route`` and ``make timing-eco`` time SS, TT and FF
with sign-off's port budgets, one corner a session.

Before the round
----------------

``make timing-route`` on r14's layout and the flow's own extraction gave sign-off's
figures exactly at SS and TT. At FF it counted 737 failing hold endpoints, while sign-off
counted 729.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS, failing endpoints
     - hold WNS, TNS, failing endpoints
   * - SS
     - -249.1 ps, 2,272
     - -26.8 ps, -0.30 ns, 29
   * - TT
     - +0.5 ps, 0
     - -54.4 ps, -4.43 ns, 198
   * - FF
     - +111.4 ps, 0
     - -76.7 ps, -15.00 ns, 737

Repair
------

The first version repaired with both corners loaded, so that slow-corner setup would guard
every hold buffer. The port budgets can follow only one corner's mean clock arrival,
though. With the fast corner's, the slow corner's port paths read up to 96 ps of hold
misses that sign-off does not see (29 endpoints at -26.8 ps), and the resizer started on
them:

.. code-block:: text

   slow setup WNS -249.1 ps TNS -241481.8 ps, hold WNS -95.9 ps
   fast setup WNS 111.4 ps TNS 0.0 ps, hold WNS -76.7 ps
   [INFO RSZ-0046] Found 1439 endpoints with hold violations.

The stage therefore repairs with the fast corner alone, as the flow's hold stage does.
Slow-corner setup is not guarded during this repair.

The resizer's buffer limit (``-max_buffer_percent``) does not count cells. With a limit
of 400 it reported 381 hold buffers while 665 cells came in, and the stage's own cap
check stopped that round:

.. code-block:: text

   ECO: 665 new cells: BUFx2_ASAP7_75t_R 665
   Error: eco_repair.tcl, 150 the round added 665 cells, over the cap of 400 (ECO_MAX_CELLS)

Because of this, the resizer now gets half of ``ECO_MAX_CELLS``, and the stage counts the
cells itself. The trial used a cap of 700 cells and a hold margin of 10 ps:

.. code-block:: text

   fast hold WNS -76.7 ps TNS -12419.7 ps, 489 endpoints failing
   [INFO RSZ-0046] Found 917 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 351 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   ECO: the cap of 700 new cells (ECO_MAX_CELLS) stopped hold repair with 400 endpoints
     still failing; the cells placed so far are kept and routed
   ECO: 635 cells added, 0 changed or moved; 1254 nets to route again, 0 wires removed;
     400 hold endpoints still fail before routing
   fast hold WNS -56.0 ps TNS -6126.4 ps, 400 endpoints failing

Those 635 buffers fixed 89 of the 489 endpoints that the repair session saw failing. The
repair's budgets (port delays moved by the mean arrival) see 489 failing endpoints where
sign-off's budgets see 737, so about 250 endpoints lie outside its view. The full round of
729 endpoints is far too large for this stage. At this rate it would need several thousand
buffers, which is the size of run r15's round. The split nets had no wires left after the
resizer's edits, so the stage removed none itself, and legalization moved no old cell.

Routing
-------

Three ways of routing the 1,257 open nets were tried. None fitted in 14 GB.

.. list-table::
   :header-rows: 1

   * - attempt
     - pin access
     - track assignment
     - first iteration
   * - plain ``detailed_route`` on the repair stage's database
     - 12 min 58 s
     - 545,646 vertical wires (every net)
     - passed 14 GB within 2 minutes and was killed by the cgroup
   * - every routed net (112,577) held as special
     - 5 min 39 s
     - 3,689 vertical wires
     - 1,361 markers and 11.8 GB at 60%, killed at 14 GB
   * - 83,346 nearby nets held, 29,231 left out, two malloc arenas
     - 17 min 1 s
     - 3,689 vertical wires
     - 2,510 markers after 9 min 39 s (peak 14.3 GB), killed early in the second

In both runs with held nets, the router's memory rose from 3.6 GB at the start of the first
iteration to over 11 GB at 60% of it. This happened whether it held every net or only
three quarters of them, and although it had only 1,257 nets to route. The third run:

.. code-block:: text

   Completing 10% with 0 violations.     elapsed time = 00:00:29, memory = 4784.85 (MB).
   Completing 20% with 0 violations.     elapsed time = 00:01:33, memory = 8725.74 (MB).
   Completing 50% with 721 violations.   elapsed time = 00:03:52, memory = 11368.66 (MB).
   Completing 60% with 1361 violations.  elapsed time = 00:05:06, memory = 11162.25 (MB).

The third attempt finished its first iteration at the edge of the cgroup and was killed
50 seconds into the second, at 13.9 GB. Most of its markers are shorts and end-of-line
rules on M2 and M3, where the new buffers' pins meet wires that the router may not move:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2510.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     22      0      4      0      2      0      1
   EOL                  0     74      0     64      0     13      0      2      0      0      0
   Metal Spacing        1     96      0    155      0     10      0      2      0     15      0
   Recheck              0     35      0     25      0      2      0      1      0      0      0
   Short                0    697     33    388      8     47      0      5      0     10      0
   eolKeepOut           0    462      0    234      0     90      0      9      0      3      0
   [INFO DRT-0267] cpu time = 00:32:38, elapsed time = 00:09:39, memory = 13765.09 (MB),
     peak = 14290.16 (MB)

The stage would have released the held nets named in those markers after its tenth
iteration and routed them again. It did not get that far.

Router patches
--------------

The repair stage first extracted the layout itself, like the stages before it. That
extraction re-encodes the wires of the database. The repair stage's DEF then held 2,096
patches (``RECT``) against 210,025 in a DEF written from r14's database, and 268,347
branch points (``NEW``) against 2,665,391. The SPEF itself was the same as the route
stage's, apart from its date line. So the spliced layout would have lost the patches of
every kept net, and the routing attempts above held the nearby wires without their
patches. The repair stage now reads the route stage's SPEF (``route.spef``) instead of
extracting, and ``make timing-route`` reads the same file.

The repair stage ran again on the route stage's SPEF, with the same cap. It gave the
same figures (489 failing endpoints before, 635 hold buffers, 400 endpoints and -56.0 ps
after), and its DEF kept 209,291 patches and 2,656,160 branch points. The routing
attempts were not repeated on it.

Not done
--------

No routed layout came out of this round, so ``make timing-eco`` did not run and there is
no slack after the round at any corner. The splice in ``flow/eco.tcl`` never ran on a routed
round. Its shorts check was seen to fail on a broken case (``make eco-splice-bad``: one net
of r14's layout given another net's wires), in about a minute for the whole layout:

.. code-block:: text

   Error: eco.tcl, 137 1 shorts between spliced and kept wires, such as
     _018746_ and _074701_ on M2 at (220.716, 35.748)
   the ECO splice refused the broken case

The check covers shorts on metal only, not spacing. The release of
held nets under markers or DRT-1231 in ``flow/eco_route.tcl`` was never reached. Setup
repair by sizing is not in the stage: the fast-corner session cannot see slow-corner
setup. The third attempt also ran with two malloc arenas and a fixed mmap threshold of 128 kB
(``MALLOC_ARENA_MAX``, ``MALLOC_MMAP_THRESHOLD_``, ``MALLOC_TRIM_THRESHOLD_``). They came in
together with the pruning of held nets, so their effect cannot be separated. Memory at 60%
was only 0.6 GB lower, while pin access took 53 CPU minutes against 22. The settings were
taken out of ``flow/flow.mk`` after this run.

Result and next step
--------------------

The repair half of the stage works under its cap and reports when the cap stops it. The
routing half does not fit in 14 GB on this die. Its memory grew with the part of the die
that the router had covered, not with the number of held nets, so a smaller round is not
likely to help. Within this budget, routing must be limited to a window around the
changed cells, for example a scratch block cut down to the rows near the new buffers. The
other option is to run the ECO route when about 20 GB are free. At 4 threads, each
iteration then takes about 10 minutes after 6 to 17 minutes of pin access. ``make eco``
stays out of the chain to GDS.
