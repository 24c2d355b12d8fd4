r09 repair after the tree, routed
=================================

The frozen RTL of commit 84f768e, rebuilt from the checkout on a new machine with the
flow of commits 3d0d307 to fa7aa55. Synthesis, placement and the tree came out exactly as
in r08 (83,183 cells after synthesis; placed slow WNS -45.8 ps, TNS -8.19 ns; the same
tree). What changed is everything after the tree: timing repair now completes, a hold
stage follows it, global routing runs ten iterations, and the detailed router ran to the
end. Placement ran on 8 threads, the repair stages on 8, global and detailed routing on 12.

Why repair had never finished
-----------------------------

Two causes, found with short probes on the tree database (40 moves each, 2 threads):

.. code-block:: text

   reconvergence pessimism removal on    160 moves in about 3.5 minutes
   reconvergence pessimism removal off   632 moves in 94 s, WNS -114.5 -> -86.6 ps

The port budgets were the first cause (r08's probes), and the reference pin that sign-off
uses cannot serve a repair session. The repair session now reads the constraints with
ideal clocks, measures each clock's mean register arrival, and reads them again with
every port budget moved by that mean, inputs later and outputs earlier. A probe on the
synthesized netlist showed an input's arrival and an output's required time moved by
exactly the mean. One SDC serves both corners, so one corner's mean applies per session:
the cts stage uses the slow corner's for setup, and a new hold stage loads the fast
corner alone and repairs hold there, port paths included.

Setup repair runs without reconvergence pessimism removal. A first cts run kept it off for
hold too and inserted 26,986 hold buffers on placement estimates, against the 2,663 hold
endpoints that sign-off had found on the unrepaired r08, so hold repair now keeps it on.
That run was discarded before global routing.

Two more faults were found on the way. ``with_output_to_variable`` drops an error raised
inside it, so a constraint file that stopped halfway read as clean; the flow's new
``capture`` procedure raises it again (seen to raise on an injected error). And
``scan_mode`` was held constant by the flow, so its port had no buffer and the net to
every clock gate's test enable was never repaired (r08: 2.4 ns of slew at sign-off). The
flow now leaves it free, as it does ``scan_en``. After placement the port drives one
BUFx6f.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - slow setup WNS / TNS after the tree, before repair
     - -99.3 ps / -45.0 ns
     - -114.5 ps / -82.8 ns (port budgets moved, pessimism removal off)
   * - setup repair (cts)
     - not run
     - 4,158 moves, 1,035 buffers, 2,579 cells resized; -32.7 ps with removal off
   * - hold repair
     - not run
     - cts: 8,524 endpoints, +4.3% area; hold stage (fast): 1,450 endpoints, 5,049 buffers
   * - after repair, sign-off's port budgets
     - 
     - slow setup -9.7 ps, TNS -0.30 ns; fast hold +5.3 ps
   * - cells after the hold stage
     - 
     - 106,410 (taps included)
   * - global-route overflow
     - about 190 (5 iterations)
     - 36 in 27 gcells (10 iterations)
   * - detailed routing
     - stopped after 2 iterations, 12,458 violations
     - 20 iterations (48,428 violations after the first, 1,339 after the fourth), 1 left, 1,016 mm of wire

Routing
-------

Ten global-route iterations left 36 overflows in 27 gcells (overflow 1 to 3 each), against
about 190 after five in r08. The detailed router then ran with ``ROUTE_END_ITERATION=20``
on 12 threads (1 h 02 min, peak 38.9 GB) and ended with one violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48428.
   [INFO DRT-0199]   Number of violations = 14316.
   [INFO DRT-0199]   Number of violations = 13596.
   [INFO DRT-0199]   Number of violations = 1339.
   [INFO DRT-0199]   Number of violations = 274.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   violation type: Metal Spacing
           srcs: net:_009154_ inst:u_reinject.u_store.u_ram
           bbox = (159.8040, 85.1040) - (159.8220, 85.1170) on Layer M3

.. image:: img/r09_route.png
   :width: 600

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` wrote the GDS (172 MB), ran ``signoff run``
whole on it and then ``make own-signoff``. 18 checks passed, LVS, IR drop (1.78%),
parasitics, corners and power among them. The misses:

.. code-block:: text

   fail setup/func/SS: -0.40358 ns, g_port[2].u_input_port.br_valid$_SDFF_PP0_/QN to
        g_port[2].u_output_port.out_flit[89]$_SDFF_PP0_/D; 3448 of 24727 endpoints miss
   fail hold/func/FF: -0.04686 ns, xp_in_flit[119] to g_port[0].u_input_port.in_flit_q[119]; 609 endpoints
   fail hold/func/SS: -0.015344 ns, zp_link_up to u_fault_map.link_up_registered[4]; 2 endpoints
   fail rule/M6.W.2: 653 of 'Max. vertical width of M6 : 640nm'
   fail port_skew/func/SS/clk_router: 0.071273 ns (at most 0.05); 144 of 1979 port registers over
   fail slew/func/TT: 124.6 ps (at most 60), g_port[2].u_input_port.access_read_data[60]/CLK; 31 pins
   fail slew/func/SS: 3373 pins over; worst _141782_/B2 0.751 ns (at most 0.32)
   fail rules/Metal_Spacing/M3: 1, _009154_ and inst:u_reinject.u_store.u_ram

The first run also failed lvs, ir, sdc, constrained, exceptions and record only because
their pending rows no longer had a miss under them. The rows were removed and a second
whole run (``--out build/signoff/whole2``) ended in ``SIGNOFF OPEN``: 24 passed, and routing, drc, slack,
clocks and electrical are open, each with its row in ``signoff/pending``. The record check
passed against the figures written by the first run (17 of 17).

``make own-signoff`` on the routed database: 9 of its 10 targets passed. The four-state
simulation (45 control outputs known in 307 samples), the Vt mix (SLVT 11.6% of 106,410
cells), the scan shift through all 16 chains and the floorplan check pass, and each
refuses its broken case. ``make clock-tree`` fails, see below.

Setup: the flow's gap to sign-off explained
--------------------------------------------

The route stage had read slow setup at +113.1 ps, sign-off -403.6 ps. In the flow's own
session the net from the AND3x1 on the worst path to its load 100 um away showed no wire
capacitance at all after ``extract_parasitics``: that command does not annotate the
timer, so the route stage timed pin loads alone, in r08 too. With sign-off's SPEF read
into the same session, the flow gives -403.6 ps, the same path. The route stage now
writes its extraction and reads it back for each corner. The rationale for leaving the
repair at global route off (r08's placement estimates reading 170 ps worse than the
routed layout) rested on that broken figure, so that repair is on again.

Hold after routing
------------------

The hold stage closed fast-corner hold on placement estimates (+5.3 ps). After routing
the input port registers of the local port and the re-inject store's address pins are
back to -43 ps, and slow-corner port hold, which no stage repairs, is -15 ps on the link
inputs of the fault map. An ECO round on the routed database is the next step.

Clock tree
----------

``make clock-tree`` on the routed database (placement estimates) gives the tree of r08
unchanged: 285.8 to 382.6 ps, spread 96.7 ps at the slow corner, 83.7 ps at the fast one.
A tree-only trial on r09's placement traced every sink: the builder had padded the free
register tree with four BUFx24 delay buffers yet left it 22 ps behind the gated branches,
and each SRAM clock pin (25 fF, about 55 register pins) slowed the leaf that it hung on.
Two changes, one SRAM buffer at the macro's pins fed from the nearest leaf's input net,
and a trim that takes out a delay buffer whose branch runs more than half its delay
behind the rest, gave:

.. list-table::
   :header-rows: 1

   * - tree
     - slow min / mean / max
     - slow spread
     - sinks over 350 ps
     - fast spread
   * - r09
     - 285.8 / 327.6 / 382.5 ps
     - 96.7 ps
     - 793
     - 83.5 ps
   * - trial (10 delay buffers trimmed)
     - 286.4 / 318.9 / 350.8 ps
     - 64.4 ps
     - 3 (one regfile's two clock pins)
     - 58.7 ps

The trial was measured with placement parasitics only; no repair, routing or sign-off
ran on it.

Not checked
-----------

Edits to the repair procedures, then in ``common.tcl``, changed the content hash of every
stage three times while r09 was under way. Synthesis to placement were not run again:
their hashes were renewed by hand after the edited file was checked to read the placed
database's constraints cleanly, since the edits touched only procedures that those
stages do not call. The repair procedures now sit in ``flow/repair.tcl``, an input of the
repairing stages alone. The tree stage of r09 ran once, before those edits.

The slow-corner hold of port paths is not repaired by any stage. The clock-tree trial
was not routed.
