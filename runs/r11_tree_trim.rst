r11 tree with SRAM buffers and trimmed delay buffers
=====================================================

The flow of commit 391803e on r09's placement (the same RTL, synthesis and placement):
the tree stage now gives each SRAM its own clock buffer at its pins, fed from the input
net of the nearest register leaf, and takes out a delay buffer of the tree builder when
its branch runs more than half that buffer's delay behind the rest of the clock. The
repair and hold stages followed on 6 threads. The run stops before detailed routing.

Why
---

A trace of every sink of r09's tree showed the free register tree behind four BUFx24
delay buffers (about 22 ps each) that the builder had added to balance it, and still
arriving 22 ps later on average than the gated branches. Each SRAM clock pin loads
25 fF, as much as about 55 register clock pins, and the leaf that carried one was the
latest of the tree. The trim stopped on its own after ten buffers:

.. code-block:: text

   trim delaybuf_20_clk_router: 72 sinks 19.6 ps behind the rest, buffer 28.0 ps
   trim delaybuf_21_clk_router: 464 sinks 16.6 ps behind the rest, buffer 27.5 ps
   trim delaybuf_19_clk_router: 278 sinks 21.2 ps behind the rest, buffer 26.8 ps
   10 delay buffers trimmed
   22 memory clock buffers

Figures
-------

``make clock-tree`` on the tree database (placement parasitics), and the repair stages:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - slow insertion min / mean / max
     - 285.8 / 327.6 / 382.5 ps
     - 286.4 / 318.9 / 350.8 ps
   * - slow spread, sinks over 350 ps
     - 96.7 ps, 793
     - 64.4 ps, 2 (one regfile's read and write clocks, 0.8 ps over)
   * - fast spread
     - 83.5 ps
     - 58.7 ps
   * - port registers against the mean, slow
     - -6.5 to +44.5 ps
     - -15.2 to +28.1 ps
   * - slow setup after the cts stage's repair
     - -9.7 ps, TNS -0.30 ns
     - -9.7 ps, TNS -0.11 ns
   * - hold stage (fast corner)
     - 1,450 endpoints, 5,049 buffers, +5.3 ps
     - 1,029 endpoints, 4,030 buffers, +2.9 ps
   * - cells after the hold stage
     - 106,410
     - 104,735

The clock-tree check still fails on the two SRAM pins. The figures are on placement
parasitics.

Global routing with repair
--------------------------

Global routing (ten iterations, 12 threads) left 34 overflows in 29 gcells. Timed on the
global routes, slow setup fell from the -9.7 ps that the placement estimates had shown
to -387.4 ps, which is close to sign-off's -403.6 ps on r09's routed layout:

.. code-block:: text

   slow setup WNS -387.4 ps TNS -171449.2 ps, hold WNS -9.0 ps
   fast setup WNS 70.1 ps TNS 0.0 ps, hold WNS -90.0 ps
   [INFO RSZ-0038] Inserted 656 buffers in 288 nets.
       0* | 0 |   0 |   0 | 0 |   0 | +0.0% | -208.306 | -35747.2 | -193481.1 | 2785
    final | 9 | 986 | 323 | 7 | 192 | +0.1% | -148.579 | -17104.7 | -167022.1 | 2523

Slew repair took the worst path to -208.3 ps and setup repair (30% of the endpoints,
pessimism removal off) to -148.6 ps. So the placement estimates, not the router, hide
most of the miss: the repairs before global routing work on wires that are far too
light. The worst paths run from the input ports' buffer-read registers through the
switch's final gates in the centre to output flit registers near the edges, with an
AND3x1 driving a 100 um net. Next: match the flow's wire estimate to the extracted
layout before placement repair, and look at where the output registers and their last
gates are placed. The run was stopped in the hold repair at global route to land this
record; nothing after that ran.
