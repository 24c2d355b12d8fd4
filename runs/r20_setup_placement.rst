r20 setup studies
=================

Setup at the slow corner missed by 249 ps in r14, and the worst class is the credit
read: an output port's ``credit_available`` register, the switch allocator's two
round-robin stages, the grant, and the VC allocator's next-state logic into
``u_vc_alloc.reserved`` (or the input ports' registers for the 1,303 endpoints of the
other class). These studies took r16's netlist (RTL 51adf31) and looked for the cause
before changing anything, then tried two placement remedies, judged at placement on 3
threads, and a threshold-voltage swap on r14's routed layout.

Where the time goes
-------------------

With ideal clocks and no wires, OpenSTA on the synthesized netlist times the path at
699.3 ps through 24 cells, with 285 ps to spare; the worst path of the netlist has 173 ps
to spare. In r14's routed layout the same path took 1,171.6 ps from the clock pin. Its
cells are spread over the allocators' area and the path crosses it again and again:

.. code-block:: text

   credit_available[2] of port 4   (177.7, 85.9)
   INVx2, fanout 8                 (135.2, 92.1)   88 ps
   AND2x2, fanout 9                (163.0, 90.2)   98 ps
   AO221x1                         (125.7, 92.1)  165 ps
   ...
   AND2x6                          (173.1, 94.8)
   OR5x1                           (123.3, 107.5) 160 ps
   AO32x1 -> u_vc_alloc.reserved[9] (125.9, 102.1)

The fan-in cone of the allocators' registers and the credit registers holds 9,418 cells
(980 um\ :sup:`2`). In r16's placement 80% of them lie within 118 to 171 um in x and 89
to 120 um in y, about 53 x 31 um, which is already close to what the cone needs at the
placement density. The cost is the logic's depth and fanout inside that cluster, not a
stray cell far away.

Synthesis
---------

ABC's delay target was lowered from 1,000 ps to 750 and to 600 ps
(``ABC_CLOCK_PERIOD_IN_PS``). The netlist came out identical bit for bit (same 85,668
cells and checksum), so the mapping script does not use the target for this logic.

Timing-driven global placement
------------------------------

``global_placement -timing_driven`` with two reweighting points (overflow 64% and 35%)
kept the resizer's buffers of the first point (+12.2% cell area) and raised the target
density to 0.656.

.. list-table::
   :header-rows: 1

   * - 
     - r16 (routability only)
     - timing driven
   * - global placement, slow setup
     - not comparable (no repair yet)
     - -436.8 ps
   * - placement after repair, slow setup WNS / TNS
     - -169.9 ps / -220.7 ns
     - -217.1 ps / -369.5 ns
   * - run time, global placement
     - about 1 min
     - about 5 min

Timing-driven placement was worse by 47 ps and 149 ns, and was not kept.

A cluster for the allocators
----------------------------

The cone above was put in a region of 44.3 x 44.3 um at the die's centre (126, 95 um),
sized for 50% density, as an inclusive and then as an exclusive region
(``odb::dbRegion_create``, ``dbGroup``). The global placer diverged both times:

.. code-block:: text

   [INFO GPL-0015] Region area:                  1960.187 um^2
   [INFO GPL-0017] Fixed instances area:        15339.035 um^2
   [INFO GPL-0019] Utilization:                    -9.302 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The region counts the macros outside its box as fixed area inside it, so its density is
negative from the start. Net weights were tried in its place: weight 8 on the 10,465
signal nets of the cone (``dbNet setWeight``) left the placement unchanged, cell for
cell in the cone's spread (118.1 to 171.3 um in x, 89.3 to 120.1 um in y, as without
weights). The placer reads no net weight.

Threshold-voltage swap on the routed layout
------------------------------------------

The final stage (``flow/final.tcl``, commit 7633079) ran on r14's routed database with
its own extraction (``route.spef``), on 2 threads. It takes the cells of the 3,000 worst
failing setup paths at the slow corner and gives each its SLVT flavour, which has the
same footprint and pins, unless a path through the cell has less than 20 ps of hold
slack. Its timing before the swap matched sign-off's for r14 (-249.1 ps, fast hold
-76.7 ps).

.. code-block:: text

   before: slow setup WNS -249.1 ps TNS -244.4 ns, fast hold WNS -76.7 ps, slow hold WNS -23.2 ps
   after:  slow setup WNS -227.4 ps TNS -166.3 ns, fast hold WNS -76.7 ps, slow hold WNS -23.2 ps
   5217 cells to SLVT, 564 left for hold (guard 20 ps)

The swap raises the SLVT share by about 4.7 points (12.9% of r14's cells were SLVT,
against a limit of 35%). It needs no routing, so it is the last stage before the GDS.

Result
------

Neither placement remedy shortened the credit read, and the swap takes 22 ps off it.
With the wire stage of r14 these are three different attempts at setup, and the miss
stays in ``signoff/pending`` with the figure of the latest routed run. What remains is
the allocators' own depth (24 cells and 699 ps without wires), which only a change of
their RTL would shorten; none was made.
