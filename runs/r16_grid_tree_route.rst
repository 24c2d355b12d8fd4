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

The final stage swapped 8,214 cells to SLVT and kept 539 for hold (20 ps guard):

.. code-block:: text

   before: slow setup WNS -327.5 ps TNS -433.0 ns, fast hold WNS -52.0 ps, slow hold WNS -9.3 ps
   after:  slow setup WNS -218.9 ps TNS -178.0 ns, fast hold WNS -52.0 ps, slow hold WNS -9.3 ps

A whole ``signoff run --record`` on the final layout was killed by its 16 GB memory
limit after lock, size, placement, structure, design, crossings, grid, equiv and bench
had passed (bench 16 of 16). The layout checks then ran on their own
(``--only routing,drc,lvs,slack,clocks,electrical,parasitics,corners,ir,power,goals,macros,placement``),
so ``runs/signoff.csv`` was not renewed and mutants, coverage, gatesim, rtl and the
timing constraint checks were not run on r16:

.. list-table::
   :header-rows: 1

   * - check
     - r14
     - r16
   * - setup, func, SS
     - -249.1 ps, 2,272 endpoints
     - -218.9 ps, 1,949 endpoints (TNS -178 ns)
   * - hold, SS / TT / FF
     - -26.8 / -54.4 / -76.7 ps (29 / 198 / 729 endpoints)
     - -9.3 / -35.7 / -52.0 ps (1 / 9 / 101 endpoints)
   * - slew over the limit, SS / TT / FF
     - 350 / 10 / 18 pins
     - 204 / 30 / 16 pins; 1 pin over capacitance
   * - DRC (kit deck)
     - 649 M6.W.2
     - clean; fails only on its stale pending row
   * - LVS, parasitics, corners, power, IR, macros, placement
     - pass
     - pass (IR from the top level's bumps)

The deck ran on 89 of the die's 442 windows, as sign-off draws them, and it reports
91,787 markers in 16 rules that stock blocks break too, which it does not judge. The own
scripts on the final layout passed 9 of 10: the clock-tree script read a spread of 80.1 ps
at the slow corner against 80 (259.4 to 339.5 ps), with the port registers within
28.9 ps of their mean. Sign-off's routing check passed. Its clocks check read port registers up to 101.5 ps
from their mean at SS (42 of 1,977 over 50 ps; r14: 79.7 ps and 178), 94.4 ps at TT and
91.5 ps at FF, and one clock pin at 73.6 ps of slew at TT (``u_crossbar.out_flit[510]``,
on the spread leaf above). Goals could not be judged in a run without the bench; the die
area goal passed.

Whole sign-off
--------------

A later ``signoff run signoff/coquille_rtr.toml --record -j 8`` on the same final layout,
alone on the machine apart from lighter runs and without a memory limit, took 34 minutes
and renewed ``runs/signoff.csv`` (setup -0.2189 ns, hold -0.0520 ns, 250.3 mW,
cell area 15,016 um2, wire 1,031 mm):

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 749 s
   OPEN  slack        35 of 42 items passed, 752 s
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  mutants      2 of 2 items passed, 1758 s
   PASS  routing      6 of 6 items passed, 1775 s
   OPEN  clocks       11 of 16 items passed, 1860 s
   PASS  rtl          6 of 6 items passed, 2025 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN coquille_rtr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three open checks are those of the pending list, with the figures above. The own
clock-tree script now reads the route stage's extraction (commit db1f7ee). On r16 it reads
a spread of 157.7 ps at SS (272.6 to 430.3 ps, 2,323 sinks over 350 ps) and 140.5 ps at
FF, with port registers up to 102.6 ps after their mean at SS, close to sign-off's
101.5 ps. The 80.1 ps above came from the placement estimate of the clock wires.

Hand-off
--------

``make handoff`` ran in full on this run's final layout in 12 minutes, and the base's
figures in the integration notes come from it and from this run's sign-off reports
(commit 83df649): the clock means and ranges per corner, the views' insertion delays,
the straps and bump array, the drop (2.23% VDD, 1.97% VSS), the power (250.3 mW) and the
scan chain lengths. The session logs of that hand-off were not kept with this record.
