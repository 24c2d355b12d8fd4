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
98.148% of branches.

Route
-----

The detailed route started at 15:36 on 12 threads.
