r10 first ECO round on r09's routed layout
==========================================

A repair round on r09's routed database, as a stage of its own (``make eco``, in
``flow/eco.tcl``), on 8 threads. The stage extracts the layout, writes the SPEF and reads it
back for both corners, moves the port budgets by the slow corner's mean arrival, takes
the fillers out, opens an incremental global route, and repairs slew, setup and hold.
It then legalizes with every untouched cell locked, removes the wires of each net whose
pins changed or whose cells were added, resized or moved, and routes again.

Repair
------

On its own extraction the stage read sign-off's figure exactly before any move:

.. code-block:: text

   slow setup WNS -403.6 ps TNS -289795.7 ps, hold WNS 9.9 ps
   [INFO RSZ-0038] Inserted 694 buffers in 481 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _084275_/Y        (over 1,000 times)
       final |  0 | 1419 |  8 | 44 | 314 | +0.1% | -99.714 | -20060.9 | -85617.6 | 2214
   [INFO RSZ-0032] Inserted 1687 hold buffers.
   ECO: 3713 cells new, resized or moved; 7964 nets changed, 5531 wires removed

Setup repair (pessimism removal off) took the worst path from -403.6 to -99.7 ps, almost
all by resizing: with the wires read from a SPEF the resizer has no estimate for a new
net, so path buffering failed on nearly every driver. Legalization moved only the 3,713
new and changed cells (largest move 11.2 um).

Detailed routing
----------------

The detailed router then ran out of the machine's memory budget and did not converge:

.. code-block:: text

   Completing 20% with 0 violations.    elapsed time = 00:05:46, memory = 39943.79 (MB)
   Completing 30% with 1770023 violations.
   Completing 40% with 1770023 violations. elapsed time = 00:11:48, memory = 45389.18 (MB)
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net8897
       bbox = ( 24.264, 91.188 ) - ( 24.282, 91.224 ) on Layer M2

The run was stopped at 46.8 GB of the machine's 48. The markers sit on M2 where new
buffers went into the gaps that the fillers had left, under the kept wires of nets that
did not change. The next round must also take the wires off every net that crosses a new
or moved cell on M1 and M2, or take all wires off and keep the guides, and it needs
estimated parasitics for the nets that it builds.

Result
------

No layout came out of this round, so sign-off still judges r09's routed database and the
GDS is still made from it. ``make eco`` stays out of the chain to GDS until a round
routes clean.
