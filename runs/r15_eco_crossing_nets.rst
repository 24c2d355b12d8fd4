r15 ECO round with crossing nets unrouted
=========================================

The second trial of the routed ECO stage (``flow/eco.tcl`` of commit de06d4a), on r09's
routed database on 4 threads, with the detailed router limited to 20 iterations. r10 had
kept the wires of every net that did not change, and its router stopped at 1.77 million
markers under the new buffers. This round also takes the wires off every net whose M1 to
M3 shapes cross a new, resized or moved cell (grown by one M2 pitch), and gives the
router fresh guides for every net from a full global route.

Repair
------

A first version repaired on global-route parasitics of the routed layout, so that the
resizer would have estimates for the nets it builds. ``repair_design`` stopped at once:

.. code-block:: text

   slow setup WNS -308.0 ps TNS -141382.3 ps   (global routes of the routed layout)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_088087_/Y' and net
   'u_vc_alloc.win\[116\]' at grid (135945, 113715): found route to 1 pins, expected 2

Those routes also read 96 ps lighter than the extraction (-403.6 ps), so the round went
back to repairing on the extraction:

.. code-block:: text

   [INFO RSZ-0038] Inserted 1003 buffers in 481 nets.
       final |  0 | 1415 | 11 | 54 | 369 | +0.1% | -97.206 | -18858.5 | -85572.4 | 2222
   [INFO RSZ-0032] Inserted 1663 hold buffers.
   ECO: 3995 cells new, resized or moved; 27452 nets to route again, 19078 of them
     crossing those cells; 24721 wires removed

Detailed routing
----------------

Track assignment took guides for every net (553,131 vertical and 415,253 horizontal
wires), and the router's first iteration grew to 35.4 GB at 20% with no marker reported
yet, while the base run's tree stages ran beside it. It was stopped there to keep the
machine's memory for the base run. r10 had shown the same growth before its markers
appeared.

Result and next step
--------------------

No layout came out. Taking the wires off the crossing nets did not keep the router's
memory down on an ECO of this size (about 4,000 cells, a quarter of the nets), which is
far beyond the few violations that the stage is meant to mend. The next trial must start
from a routed base with few violations left, give the router guides only for the nets
without wires, and watch memory at each tenth of the first iteration. ``make eco`` stays
out of the chain to GDS.
