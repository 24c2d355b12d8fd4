r23 the head's flow from a clean clone
======================================

The flow at the head, from a fresh clone with an empty build folder, on 12 threads: ``make
final`` at commit 98de18d through placement, then the same clone at commit 711ca49 (the
split buffers of run r22) from the tree stage with ``make grthold``. Detailed routing was
started at 10:29 on 15 threads, once the machine's memory was free, and was still running
when this record was written. The run is the candidate for the base revision's sign-off.

Every stage through global routing repeated an earlier run exactly: placement gave r16's
-169.9 ps and -220.7 ns, and the tree, cts, hold and grt stages gave r22's figures (57
split branches, 12,842 and 3,431 hold buffers, -131.8 ps and -121.3 ns after repair at
global route), although r22 ran on 4 threads and r23 on 12.

The hold repair on global-route wires ran for the first time in its three sessions:

.. list-table::
   :header-rows: 1

   * - session
     - hold before
     - hold after, on the same wires
     - buffers
   * - slow corner, every path
     - -8.1 ps slow
     - +15.1 ps
     - 13
   * - both corners, register paths
     - -52.9 ps fast
     - +15.0 ps (slow setup -121.5 ps)
     - 2,143 for 1,064 endpoints
   * - fast corner, port paths too
     - -38.2 ps fast
     - +15.0 ps
     - 310 for 255 endpoints

After the fast session's own global route, fast hold read -53.2 ps again, as in r16
(+15.0 ps on the repair's wires, -50.5 ps on the next global route). The three sessions
do not remove that instability.

The detailed route did not finish: the session that ran it ended a few minutes after its
start, during pin access, and the run ended with it. The clean build therefore stands at
``grthold``; its route was not run again, since the ECO round of run r24 took the machine.

A second clean clone of commit 274b9d7 (build folder under ``/var/cache``, 3 threads, run
beside r24's route) built ``make grthold`` from an empty folder in 2 h 40 min and gave the
same figures at every stage (placement -169.9 ps, global route -131.8 ps, the three
``grthold`` sessions +15.1, +15.0 and +15.0 ps, then -53.2 ps after the new global route).
Brought to commit 88f9cd0, which changed no stage's inputs, it went on with ``make finish``
on 12 threads from the detailed route.
