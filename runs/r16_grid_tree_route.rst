r16 new grid and tree, routed
=============================

The first routed run of the power grid of the specification's Power grid section and the
clock tree of run r13, on the frozen RTL (commit 51adf31, the synthesis of r14). It also
carried two changes at global routing: ``repair_design`` keeps 20% of slew and 10% of
capacitance in hand, and the new stage ``grthold`` repairs hold on the global route's own
wires. Stages through global routing ran with ``make grt`` on 8 threads from the flow of
commit 35e0c78 with the global-route changes of commit d8eef4b, ``grthold`` in its
two-session form (commit 62657ed: the slow corner alone, then both corners with the fast
corner's port budgets), detailed routing on 12 threads, and the threshold-voltage swap
of the final stage (commit 7633079) on the routed layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - hold
     - what it added
   * - placement (same netlist and placement as r14)
     - -169.9 ps / -220.7 ns
     - 
     - 
   * - tree
     - 
     - 
     - 58 long branches split, 37 leaves moved to their loads' centre, 7 delay buffers trimmed
   * - cts stage, before repair
     - -262.2 ps / -467.3 ns
     - -65.1 ps slow, -90.8 ps fast
     - 
   * - cts stage, after repair
     - -190.5 ps / -302.8 ns
     - -53.2 ps slow, -50.5 ps fast (port paths)
     - 155 setup buffers, 9,116 hold buffers
   * - hold stage (fast corner, ports)
     - 
     - +4.8 ps fast
     - 3,416 hold buffers
   * - global route, before repair
     - -462.3 ps / -364.9 ns (an unbuffered 36 fF net from ``link_enable[2]``)
     - +2.5 ps slow, -89.3 ps fast
     - 
   * - global route, after repair
     - -173.8 ps / -187.6 ns
     - -22.2 ps slow, -53.5 ps fast
     - 703 buffers in 315 nets for 320 slew and 1 capacitance violations, then 188
       setup buffers and 994 cells resized (-310.1 to -187.0 ps)
   * - grthold, slow corner (global route's SPEF)
     - -163.5 ps
     - -7.6 to +15.1 ps slow
     - 14 hold buffers
   * - grthold, both corners
     - -163.5 ps
     - -54.0 to +15.0 ps fast
     - 4,169 hold buffers for 1,965 endpoints
   * - grthold, after its new global route
     - -220.0 ps
     - -50.5 ps fast
     - 

Global routing reported 10 congested gcells, 9 of them at the re-inject store's north-west
corner (x = 157.9 um, y = 83.2 to 87.8 um), as in r14.

Hold on global-route wires
--------------------------

The repair on the global route's SPEF reached its 15 ps margin at both corners. The new
global route that gives the detailed router its guides then read -50.5 ps at the fast
corner. The
worst paths are scan shifts between neighbouring flops of the crossbar's centre register,
with 112 ps between their clock arrivals:

.. code-block:: text

   clkbuf_leaf_82_clk_router_regs/Y (BUFx16f)  20 loads  13.7 fF   21.8 ps   launch at 220.9 ps
   clkbuf_leaf_83_clk_router_regs/Y (BUFx16f)  19 loads  34.3 fF   84.7 ps   capture at 333.2 ps
                                                sink slew 75.2 ps, wire 24.0 ps

Leaf 82's flops lie within 2.8 x 4.1 um, leaf 83's over 24.7 x 12.7 um. The tree builder's
own cluster limit allowed such leaves (33 of 687 over 25 um of half-perimeter, 16 over 35 um),
and their wire delay moves with every global route. A limit of 10 um on leaf clusters
(commit 2ac741d; 11 of 751 leaves over 25 um on the same placement) was judged at global
route in run r18 and did not help there; it was taken back.

Detailed routing
----------------

The router reached 0 violations after 22 iterations, the last ones on stubborn tiles, in
2 h 58 min on 12 threads (23 h 5 min of CPU) with a peak of 43.2 GB. r14 had taken
56.5 min and 8 h 48 min of CPU on the grid of r09. The first iteration alone took 5 h 13
min of CPU against r14's 2 h 12 min, and the markers fell more slowly:

.. code-block:: text

   63904 22228 20425 2986 941 404 322 272 233 118 95 90 90 37 14 10 10 10 5 5 5 0

The new grid's M5 straps every 2.7 um and the wider M8 and M9 straps take tracks and
via sites that r14's router had; the congestion map of the global route did not show
the difference. The next run must allow three hours of detailed routing with the machine
to itself.

The flow's extraction after routing:

.. code-block:: text

   slow setup WNS -327.5 ps TNS -429548.4 ps, hold WNS -9.3 ps
   fast setup WNS 65.4 ps TNS 0.0 ps, hold WNS -52.0 ps

Hold improved on r14 (-76.7 to -52.0 ps at the fast corner, -23.2 to -9.3 ps at the
slow one), and setup lost 78 ps. The worst setup paths now run from the input ports'
``br_valid`` register into the crossbar's centre register, and they lose 120 ps to the
clock alone: the launching flop is clocked at 415.1 ps and the capturing one at 295.0 ps.
``br_valid``'s output drives 28.3 fF at 371 ps of slew into a chain of six BUFx16f. Which
leaf clocks ``br_valid`` late was not traced in this run.

Sign-off
--------

SIGNOFF_PLACEHOLDER
