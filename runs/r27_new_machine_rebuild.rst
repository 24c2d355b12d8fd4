r27 clean build of the head on a new machine
============================================

The machine was replaced between sessions, and every build folder under ``/var/cache``
went with it, run r26's among them. A fresh clone of commit 03e7ea3 (the head then; the
commits after it change only the ECO revision's steps and the records) was given an
empty build folder under ``/var/cache`` and ran ``make signoff NUM_CORES=12
SIGNOFF_FLAGS="--record -j 12"`` from synthesis, with the machine to itself apart from a
CI rehearsal in its first half hour.

CI rehearsal
------------

``.ci/run`` on another fresh clone of commit 03e7ea3 with an empty ``HOME``: 7 passed,
0 failed, exit 0, 13 min 27 s (lock, design, bench 16 of 16, mutants, coverage, the flow
through global placement with its early sign-off, the floorplan check and its broken
case). Its sign-off reports give the figures that the README quotes for the RTL:

.. code-block:: text

   bench      16 of 16; head-flit latency 8 cycles (8 to 8), port throughput 100%
   coverage   99.826 % of lines (1146 of 1148), 98.95 % of branches (471 of 476)
   mutants    29 of 30 caught (1 other proved equivalent), control 19 of 20
              survivors: the re-inject RAM's clock inverted, its gate enable stuck at 1

Stages to global routing
------------------------

Every stage repeated runs r16, r22 and r23 exactly, on a new machine. Times are those of
the stage's database on 12 threads, from the start of ``make`` at 21:14.

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures (the flow's own timing)
     - as before
   * - synthesis
     - 21:17
     -
     -
   * - floorplan to global placement
     - 21:21
     -
     -
   * - placement
     - 21:32
     - slow setup -169.9 ps, TNS -220.7 ns; 1,011 buffers
     - r16, r23
   * - tree, cts
     - 21:36, 21:58
     - 12,842 hold buffers; slow setup -175.5 ps, fast hold -52.7 ps
     - r22, r23
   * - hold (fast corner, port paths)
     - 22:01
     - 3,431 hold buffers, fast hold +4.6 ps
     - r22, r23
   * - global route with repair
     - 22:37
     - 415 buffers; slow setup -131.8 ps (TNS -121.3 ns), fast hold -60.1 ps
     - r22, r23
   * - ``grthold``, three sessions
     - 22:50
     - slow +15.1 ps (13 buffers), both +15.0 ps (2,143), fast +15.0 ps (310); fast hold
       -53.2 ps after the next global route
     - r23

The stages before detailed routing took 1 h 36 min on 12 threads (r23's second clone: 2 h
40 min on 3 threads).

Clock estimate against the global route
---------------------------------------

Whether the tree stage's clock-wire estimate can be calibrated on the global route was
measured while the route ran. One OpenROAD session read r27's global route (``grt.odb``) at the slow corner
with propagated clocks and no derates, and took the late arrival at each of the 12,475
register clock pins (``CLK``) under the placement estimate that the tree stage uses (M5's
RC), under that RC scaled by 1.5, 2.0 and 2.5, and under the global route's own
extraction (``grt_slow.spef``):

.. list-table::
   :header-rows: 1

   * - clock-wire estimate
     - mean arrival
     - global route minus estimate, mean
     - its standard deviation
     - 99th percentile of its deviation
   * - M5's RC (the tree stage's)
     - 301.3 ps
     - +29.6 ps
     - 21.2 ps
     - 57.4 ps
   * - x 1.5
     - 357.4 ps
     - -26.5 ps
     - 18.0 ps
     - 45.3 ps
   * - x 2.0
     - 423.2 ps
     - -92.3 ps
     - 21.7 ps
     - 48.6 ps
   * - x 2.5
     - 498.0 ps
     - -167.1 ps
     - 33.3 ps
     - 71.7 ps

The global route's mean arrival is 330.9 ps. Per clock net, the global route's wire delay
exceeds the estimate by about 0.6 ps on nets under 35 um of half-perimeter, 2 to 5 ps on
nets of 35 to 100 um, and 22 ps on the ten nets over 100 um. No single scale brings the
estimate within a few picoseconds of the global route at every register. The error
differs from branch to branch, and it grows with the length of the long nets rather than
with the RC per micron (the route's detours were not traced net by net). Scaling
the clock estimate is therefore not adopted; the tree's trim must be timed on a global
route of the clock nets themselves. This was measured only and not built.

Detailed route, final stage and the ECO round's sessions
--------------------------------------------------------

The detailed route started at 22:50 and repeated r26 marker for marker:

.. code-block:: text

   62889 20760 17928 2405 519 185 92 53 47 46 25 23 19 17 17 17 1 1 1 0
   [INFO DRT-0267] cpu time = 13:57:00, elapsed time = 01:30:44, memory = 34090.45 (MB), peak = 42773.49 (MB)

It took 1 h 31 min and 14 h of CPU against r26's 2 h 17 min and 22 h, on the same 12
threads and the same markers; r26 shared its machine with lighter sessions, and the new
machine may also be faster. Every stage after it gave r26's figures exactly:

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures (the flow's own timing on the route stage's extraction)
   * - route
     - 00:27
     - slow setup -314.7 ps (TNS -306.0 ns), slow hold +8.2 ps
   * - final (threshold-voltage swap)
     - 00:32
     - slow setup -314.7 to -265.4 ps, TNS -306.5 to -177.5 ns; 8,075 cells to SLVT, 521
       left for hold; fast hold -20.8 ps
   * - ECO round, slew session
     - 00:34
     - 92 slew pins at SS, none over capacitance; 21 scan flops sized up, 12 pins left;
       113 buffers on 72 nets, 266 nets to route again
   * - ECO round, hold session
     - 00:36
     - fast hold -39.4 ps on 72 endpoints to none failing after 103 buffers, +5.9 ps after
       553; 985 nets to route again

The worst setup path after the final stage is r16's class, an output port's credit read
into the VC allocator, with 42 ps of clock skew against it:

.. code-block:: text

   Startpoint: g_port[1].u_output_port.credit_available[2]$_SDFF_PP0_
   Endpoint: u_vc_alloc.reserved[11]$_SDFF_PP0_
    370.0  370.0   clock network delay (propagated)
    107.5  623.2 v wire12839/Y (BUFx12f_ASAP7_75t_SL)
    132.4 1080.8 ^ _106379_/Y (NAND2x2_ASAP7_75t_SL)
    110.8 1224.3 ^ rebuffer15911/Y (BUFx6f_ASAP7_75t_SL)
          1543.1   data arrival time
    327.7 1327.7   clock network delay (propagated)
   -265.4   slack (VIOLATED)

Three stages of about 110 to 130 ps each drive the long wires between the output port at
the edge and the allocator in the centre; the other 22 cells after the flop take 758 ps.

The ECO round's route
---------------------

The round's detailed route of the whole block on the kept guides (985 nets with new
guides) started at 00:36 and reached 0 markers after 17 iterations:

.. code-block:: text

   65052 21299 18542 2357 640 278 145 57 50 46 33 13 9 9 1 1 0
   ECO: the route left 0 router markers
   [INFO DRT-0267] cpu time = 14:43:33, elapsed time = 01:38:29, memory = 36230.91 (MB), peak = 45635.08 (MB)

Its first five iterations are r26's. The peak of 45.6 GB is the highest of any run so far
(r24: 44.5 GB) and leaves the 48 GB machine about 2 GB, so nothing else may run beside
it. The ``eco`` stage then filled the layout (126,863 filler cells) and extracted it
(``eco.spef``, 02:22), and the GDS was streamed from it. The reordered round is the first
to route in the chain at the head, from the clean build, without a hand-started session.

Sign-off of the head's layout
-----------------------------

``make signoff`` went on to the whole ``signoff run --record -j 12`` on the round's
layout (22 min) and renewed ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN coquille_rtr (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r24 (r16's layout after the earlier round)
     - r27 (the head's layout after the reordered round)
   * - setup, func, SS
     - -220.1 ps, 2,131 endpoints (TNS -192.5 ns)
     - -286.0 ps, 1,722 endpoints (TNS -188 ns); TT -24.1 ps on 8
   * - hold, SS / TT / FF
     - passes / -10.5 ps (2) / -17.0 ps (11)
     - passes / passes / -6.2 ps (2, ``xp_in_vc[0]`` into ``g_port[0].u_input_port.vc_hit[1]``)
   * - slew pins over the limit, SS / TT / FF
     - 17 / 1 / 0
     - 90 / 31 / 3 (worst ``_092868_/A``, 0.525 ns)
   * - capacitance pins over the limit
     - 1
     - none
   * - port registers from the mean, SS / TT / FF
     - 97.0 / 90.1 / 87.4 ps (44 over 50 ps at SS)
     - 59.9 / 58.4 / 57.4 ps (8 over at SS, the worst ``u_ahb_regs.u_bank.read_data[10]``)
   * - clock-pin slew at TT
     - 76.4 ps, 1 pin
     - 75.9 ps, 3 pins (the worst ``u_crossbar.out_flit[510]``)
   * - own clock-tree script, SS
     - 272.2 to 428.4 ps, spread 156.2 ps
     - 282.4 to 390.3 ps, spread 107.9 ps (1,609 sinks over 350 ps)
   * - power, wire
     - 
     - 250.2 mW, 1,027 mm

Lock, size, placement, structure, design, crossings, bench (16 of 16), equivalence,
grid, coverage, LVS, parasitics, corners, power, gatesim (24 of 24), macros, DRC, IR,
mutants, rtl, exceptions, constrained, sdc and goals pass.

The clocks gained most: the split buffers beside their parent (run r22) were not in r24's
tree, and the port registers now sit within 60 ps of their mean. Hold at FF is down to 2
input-port endpoints. Setup lost 66 ps against r24; the final stage had left -265.4 ps
on the flow's own extraction, and the round's 553 hold buffers and 113 slew buffers sit
on the same layout. Slew got worse: the hold session now runs after the slew session,
and seven of the 90 pins at SS are inputs of its buffers. Seven are flop outputs over
the limit, and two of those share their slew with a new hold buffer, so they drive it
(``u_vc_alloc.g_target[4].vc_q[0]/QN`` and ``hold36825/A`` at 0.507 ns, ``vc_q[1]`` of
target 3 and ``hold36696/A`` at 0.479 ns). The hold session does not repair the slew of the nets it
loads; that is the next change for the electrical class. Not traced further in this run.

.. image:: img/r27_eco.png
   :width: 100%

The layout after the ECO round, filled (``flow/picture.tcl`` with ``PICTURE_STAGE=eco``
on r27's build).

The own scripts on the same layout, as ``make signoff`` ran them after sign-off:
four-state reset passes (45 control outputs known in 307 samples) and refuses its
register without reset; the Vt mix passes (SLVT 19.9% of 114,974 cells, LVT 19.5%, RVT
60.6%) and refuses its netlist over the share; the clock-tree script fails as above
(spread 107.9 ps at SS, ``clk_fabric`` 124.3 to 143.7 ps). The scan shift simulation
passes through all 16 chains (12,396 flops, longest 820, 1,704 cycles, at least 884 bits
checked at every scan output). Its broken case, the floorplan check and the ECO revision
were still to run when this record was written.
