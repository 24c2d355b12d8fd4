r13 tree with split branches, x3 gates and a trunk rule
=========================================================

The tree stage alone, on r09's placement (the same RTL, synthesis and placement as r09 and
r11), with the flow of r11 as the reference. Sign-off had failed r09's routed tree on port
registers up to 71.3 ps from the mean at SS (144 registers over 50 ps) and on 124.6 ps of
clock-pin slew at TT (31 pins behind one input port's table read-data gate). Nothing after
the tree stage ran.

Why the routed tree missed
--------------------------

We timed r09's routed database on its own extraction with sign-off's measure (each
register's latency midway between early and late, against the mean of all registers),
which gave exactly sign-off's 71.3 ps, 144 registers and 124.6 ps. Against the placement
estimates of the same database, the routed clock came 27.4 ps later on average, but
unevenly (standard deviation 18.0 ps, from -7.8 to +79.9 ps a sink):

.. code-block:: text

   net                          HPWL    estimate   extracted   slew estimate / extracted
   clknet_0_clk_router_regs     71 um    4.8 ps     31.8 ps     24.0 / 102.6 ps
   clknet_1_1_0_clk_router      92 um   13.9 ps     39.4 ps     48.4 / 124.9 ps
   clk_router_trunk             95 um   16.4 ps     17.7 ps     55.4 /  59.1 ps

The register tree's root net was routed 163 um long with 71 vias, down to y = 44 um and
back, to get round the congested centre, and its global route had already taken that
path. The xp, yp and zp ports' registers thereby came 36 to 60 ps later than estimated,
the others 10 to 29 ps. Over all clock nets the router laid 1.38 times the half perimeter on
the tree's levels and 1.52 times on its leaves (1.20 on signal nets), so the M5 wire
estimate of the tree stage holds per micron on a straight net but not the lengths. The
read-data gate's flops sit between the input port and the register bank. The builder's
leaves to them spanned 50 to 58 um, and one of them was routed 139 um long.

Changes to the tree stage
-------------------------

- The clock gates take the ICGx3 size. With the RTL's ICGx1 each gate drove its branch's
  BUFx24 root with 46 ps of slew. The faster gated branches let the trim take one more
  delay buffer off the free register trunk.
- A tree buffer whose loads lie more than 35 um away gets a second buffer of the same size
  at their centre, fed from the same net, so that the far loads keep their depth. 60
  buffers were added. A reach of 25 um added 121 and spread the tree to 91 ps.
- A leaf buffer more than 5 um from the centre of its loads is moved there (43 leaves).
- The 35 trunk nets (clock pins, trunk buffers, delay buffers and the H-trees down to the
  second level) carry a double-spacing rule, ``clock_trunk``, which the grt stage now
  keeps. See below.

A version that moved each SRAM's buffer to the tap whose arrival best matched the
registers' mean took the latest SRAM pin from 332.3 to 335.3 ps and was dropped.

Figures
-------

Placement estimates are ``make clock-tree`` and, for the port registers and slew, sign-off's
measure at each corner. The global-routing check routes the tree database as the grt stage
does (ten iterations, the same layer adjustments) and times the clocks on its parasitics;
the repair and hold buffers of later stages are not in it.

.. list-table::
   :header-rows: 1

   * - figure
     - r11 flow
     - r13
   * - slow insertion min / mean / max, spread
     - 286.4 / 318.9 / 350.8 ps, 64.4 ps
     - 272.0 / 302.5 / 332.3 ps, 60.3 ps
   * - fast insertion min / mean / max, spread
     - 193.6 / 219.2 / 252.3 ps, 58.7 ps
     - 186.7 / 209.7 / 232.3 ps, 45.6 ps
   * - ``make clock-tree``
     - fails (two SRAM pins 0.8 ps over 350 ps)
     - passes at both corners
   * - port registers against the mean, SS / TT / FF (placement)
     - 28.7 / 29.3 / 31.2 ps
     - 25.7 / 21.7 / 21.7 ps
   * - clock-pin slew at TT, worst (placement)
     - 44.2 ps
     - 29.8 ps
   * - port registers against the mean, SS / TT / FF (global routing)
     - 58.0 / 58.1 / 59.2 ps, 5 registers over 50 ps
     - 49.3 / 47.8 / 48.0 ps, none over 50 ps
   * - clock-pin slew at TT, worst (global routing)
     - 100.3 ps, 29 pins over 60 ps
     - 41.9 ps, none over 60 ps
   * - tree stage on 4 threads
     - 4 min 48 s
     - 4 min 48 s

The trunk rule
--------------

The design review (B1) asked for double width and double spacing on the trunk nets alone.
Double width is not legal in this kit. The platform's KLayout deck, which sign-off's drc
runs, refuses a wire whose width is an even multiple of the minimum (M4.W.3 to M7.W.3), and
the technology LEF's width table allows only 24, 120 and 216 nm and up on M4 and M5. The
rule is therefore double spacing at the minimum width. We global-routed the trial tree of
this run (before the leaves were moved) three ways:

.. list-table::
   :header-rows: 1

   * - trunk nets
     - global route
     - trunk wire
     - register H-tree, level 2 input
     - worst trunk slew
     - mean register latency, SS
   * - no rule
     - 147 s
     - 7,497 um
     - 195 to 205 ps
     - 137 ps
     - 323.9 ps
   * - double spacing
     - 197 s
     - 6,472 um
     - 185 to 189 ps
     - 57 ps
     - 312.4 ps
   * - double width and spacing
     - 197 s
     - 6,472 um
     - 173 to 176 ps
     - 39 ps
     - 292.6 ps

Trunk wire is summed over each load's report of its net, so it weighs nets by their loads.
The spacing rule kept the trunk nets off the detours at 50 s of global routing on two
threads. Global routing dropped the rule on one net (delaynet_11_clk_router, GRT-0273). The
width would have saved another 20 ps of latency on every sink, but no port skew (61.6 ps
against 58.9 ps at SS).

Not checked
-----------

No stage after the tree ran: repair, hold buffers and the router itself move the clock,
and the global-routing check leaves 0.7 ps of margin on the output port's tail register
of the yp port. Detailed routing of the trunk rule and of the x3 gates is unchecked.
