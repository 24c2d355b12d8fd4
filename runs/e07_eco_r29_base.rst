E07 the ECO revision with scan links, hold buffers and sizing, on r29's layout
==============================================================================

``make eco-signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 12"`` ran in the build folder
of run r29 (a fresh clone, pulled to commit 7d291f4) on r29's routed and filled base,
whose figures are r28's stage for stage. The steps were made by ``make signoff`` at
commit 9492bde, which stopped at the sizing step on a call that this OpenROAD does not
take (``report_worst_slack -corner``, fixed in 7d291f4); the rerun at 7d291f4 kept both
steps, whose inputs had not changed, and went on from the sizing step. Against run e06
the revision carries the fixes of commits 24bd8f7 to 3bab149: scan links taken over
with their hold buffers, hold buffers on the flop inputs that a step joins, the sizing
step, the frozen exceptions without the fill, and the drop fed at the bumps.

The steps
---------

.. list-table::
   :header-rows: 1

   * - step
     - cells added (limit 150)
     - base gates turned in place
     - instances moved (limit about 1,220)
     - new flops
     - check against the patched RTL
   * - ECO 1, class alternation
     - 150: 144 of the patch and 6 hold buffers
     - 34
     - 0
     - 14, on clock leaves 252 to 254 of ``clk_router_regs``, chains 8 and 9
     - passes, no next state differs
   * - ECO 2, truncation flag
     - 84: 82 of the patch and 2 hold buffers
     - 3
     - 0
     - 11 (9 scan flops in chains 9 and 15, two synchronizer stages outside the chains)
     - passes, no next state differs
   * - sizing
     - 0
     - 140 new cells sized up or moved to SLVT (57 changes refused for hold)
     - 43, the sized cells alone, in legalization
     - none
     - 

ECO 1's hold step reached its cell limit: after 6 buffers no cell of the 150 was left,
and it left one changed flop input under its 20 ps margin on placement estimates,
``u_ahb_regs.u_bank.access_request[2]``'s scan input at -26.3 ps (and
``g_port[5].u_input_port.g_vc[0].packet_route[0]``'s at -8.0 ps). ECO 2's step met the
margin with 2 buffers (worst +20.4 ps). After sizing, the step's own timing on placement
estimates read setup -273.2 ps at SS (the base's path) and hold -57.7 ps at FF.

Route and picture
-----------------

The revision's route took the wires off 116,495 signal nets (511 without wires after
the steps) and routed the whole block again on the kept guides: 69,737 markers after the
first iteration, then

.. code-block:: text

   69737 22905 20193 2971 691 361 204 151 126 107 67 44 18 17 13 13 0
   [INFO DRT-0267] cpu time = 18:21:19, elapsed time = 02:01:38, memory = 37906.48 (MB), peak = 44977.44 (MB)
   ECO: the route left 0 router markers

on 12 threads (e06: 17 iterations, 1 h 36 min on the faster machine). The picture marks
the 271 cells that the steps added, turned or sized (``make eco-picture``): ECO 1 in the
centre beside the switch allocator, ECO 2 along the AHB register bank on the south edge.

.. image:: img/e07_eco_revision.png
   :width: 100%

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN coquille_rtr_eco (not signed off): 26 passed; open: slack, clocks,
   electrical; not applicable: antenna, rebuilt, levels, faults, record

The run took 20 min (1,205 s on 12 cores). The frozen check passed on all 7 items
(ports, pins, pin order, outline, placement and clock tree unchanged; 234 cells added,
37 base cells resized, none moved or removed; every exception matched). Equivalence with
the patched RTL's netlist, the bench on the patched RTL (16 of 16), DRC, LVS, routing,
the drop fed at the bumps (2.23% VDD, 1.97% VSS, as the base) and the mutants passed. The
scan shift passed through all 16 chains (12,419 of 12,419 scan flops, 151 s), and the
count refused the broken layout with 2,300 moved instances.

.. list-table::
   :header-rows: 1

   * - figure
     - base (r28, r29)
     - e06
     - e07
   * - setup, func, SS
     - -273.8 ps (1,690 endpoints)
     - -1,242.5 ps (1,761, TNS -1,612 ns)
     - -879.1 ps (1,772, TNS -1,048 ns)
   * - setup, func, TT and FF
     - -12.3 ps (4); FF passes
     - -657.9 ps (1,547); FF not read
     - -426.1 ps (1,547); -192.3 ps at FF (1,285)
   * - setup, shift, SS
     - passes
     - -16.0 ps (1)
     - -23.8 ps (1, through ``eco2_8``)
   * - hold, FF
     - -7.0 ps (4)
     - -54.0 ps (14)
     - -38.3 ps (10)
   * - hold, SS and TT
     - pass
     - -46.5 ps (2) and -50.8 ps (4)
     - -25.1 ps (1) and -32.8 ps (2)
   * - slew pins at SS, TT, FF
     - 8, 3, 2
     - 101 at SS (worst 0.973 ns)
     - 117, 76, 50 (worst ``eco1_53/A2`` at 0.772 ns at SS)
   * - capacitance pins
     - 0
     - 3 (worst 70.8 fF)
     - 1 at SS and TT, 2 at FF (worst ``u_switch_alloc.escape_last[3]`` at 63.0 fF
       against 46.1)
   * - port registers from the mean
     - 58.5 ps at SS
     - 65.2 ps at SS
     - 63.1 ps at SS, 60.6 at TT, 59.3 at FF (the base's 8 of 1,977)
   * - clock-pin slew at TT
     - 75.9 ps on 3 pins
     - 76.2 ps on 3
     - 75.5 ps on the same 3 of 12,447

The worst setup path starts at ECO 1's new flop ``u_switch_alloc.escape_last[3]``, now an
``SDFHx1`` in SLVT, whose output drives 63.0 fF at a slew of 0.70 ns (0.28 ns of delay),
then the patch's ``NOR2x2`` (``eco1_117``) at 30.7 fF (0.29 ns) and ``OR2x6`` (``eco1_55``),
and it ends at ``g_port[3].u_output_port.credit_available[1]`` through the base's credit
and VC allocation logic, 2.17 ns after the clock against 1.29 ns of budget. The sizing step
took the first cells a drive up, but the new flops sit at the mean of the cells they
join, tens of microns from their loads, and only a buffer on their output nets would
shorten them, which ECO 1, at its 150 cells, cannot add. Every slew and capacitance pin
over its limit is again on a net of the patch.

The worst hold, -38.3 ps at FF, is the scan link from
``g_port[2].u_output_port.credit_available[2]`` into the scan input of
``u_ahb_regs.u_bank.access_request[2]``, the input that ECO 1's hold step left at -26.3 ps
for want of cells. ECO 1's scan-link fix removed e06's worst (-54.0 ps). The shift-mode
setup miss is e06's path through ``eco2_8``, now 7.8 ps worse after the route.

Hand-off
--------

``make handoff HANDOFF_NAME=eco NUM_CORES=4`` wrote the revision's views from the same
folder at commit 7d291f4 (439 s in its sessions, the largest, each timing view, at
2.0 GB), beside the release run. Its checks passed: the LEF abstract agrees with the
database (2,044 pins, obstructions on M1 to M9) and the standalone constraints of both
modes agree with the flow's. The LEF abstract and the pin order are byte for byte the
base's (r29's hand-off), as the frozen pins and outline require. The mean register
arrivals moved by at most 1 ps against the base:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_router`` mean, base (r29)
     - ``clk_router`` mean, ECO
     - ``clk_fabric`` mean, base
     - ``clk_fabric`` mean, ECO
   * - SS
     - 297.1 ps (12,301 registers)
     - 297.2 ps (12,323)
     - 112.6 ps (121)
     - 113.6 ps (124)
   * - TT
     - 243.3
     - 243.4
     - 92.9
     - 93.8
   * - FF
     - 216.6
     - 216.8
     - 83.5
     - 84.4

The project's clock-tree script (``make clock-tree`` with ``CLOCK_DESIGN`` the
revision's ``route.odb`` and ``CLOCK_SPEF`` its hand-off extraction) fails as the base's
does: at SS 1,612 sinks over 350 ps, 282.8 to 388.5 ps, a spread of 105.7 ps
(base: 282.5 to 388.6 ps, 106.1 ps); at FF a spread of 101.7 ps (base 102.0 ps).

Release bars
------------

``signoff run signoff/coquille_rtr_eco.toml -D eco=... -D start=... --release -j 8`` ran
on the same folder at commit 7d291f4 with its own output folder, beside the hand-off
(27 min, 1,597 s on 8 cores):

.. code-block:: text

   SIGNOFF FAIL coquille_rtr_eco (not signed off): 27 passed; failed: slack, clocks,
   electrical; not applicable: antenna, rebuilt, levels, faults

The three pending classes fail with the same items as in the ordinary run (slack 32 of
42, clocks 11 of 16, electrical 0 of 13), and the record check, which compared 17
figures with ``runs/signoff.csv``, passed. The revision is not released as signed off.

What this run shows, and what it does not
-----------------------------------------

The fixes since e06 took setup at SS from -1,242.5 to -879.1 ps, hold at FF from -54.0 to
-38.3 ps and the worst slew from 0.973 to 0.772 ns, and the frozen check now passes. The
revision is not signed off: its slack, clocks and electrical classes stay open in
``signoff/pending``. The clocks are the base's. The remaining setup, slew and
capacitance misses come from ECO 1's placement and its cell limit, and the one hold miss
from that limit too; the base's own setup miss (-273.8 ps on the credit path into the VC
allocator) lies under them, so the revision cannot meet setup while the base does not.
No further attempt was built in this run.
