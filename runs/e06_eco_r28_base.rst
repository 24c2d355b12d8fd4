E06 the ECO revision routed and signed off on r28's layout
=========================================================

``make eco-signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 12"`` ran in the build folder
of run r28 at commit 2e09c76: both ECO steps on r28's routed and filled layout (the
base's ``eco.odb``), the revision's route, its GDS and synthesis, then ``signoff run
signoff/coquille_rtr_eco.toml``, the scan shift through every chain of the revision and
the count's broken case. This is the first ECO revision that was routed and timed.

The steps
---------

.. list-table::
   :header-rows: 1

   * - step
     - cells added (limit 150)
     - base gates turned in place
     - instances moved (limit 1,220)
     - new flops
     - check against the patched RTL
   * - ECO 1, class alternation
     - 144
     - 34
     - 0
     - 14, on clock leaves 252 to 254 of ``clk_router_regs``, chains 8 and 9
     - passes, no next state differs
   * - ECO 2, truncation flag
     - 82
     - 3
     - 0
     - 11 (9 scan flops in chains 9 and 15, two synchronizer stages outside the chains)
     - passes, no next state differs

The revision's route took the wires off 116,448 signal nets (540 of them without wires
after the steps) and routed the block again on the kept guides: 68,476 markers after the
first iteration, 0 after the seventeenth, in 1 h 35 min 52 s on 12 threads at a peak of
43.8 GB. The layout picture marks the 263 cells that the steps added or turned
(``make eco-picture``): ECO 1 in the centre beside the switch allocator, ECO 2 along the
AHB register bank on the south edge.

.. image:: img/e06_eco_revision.png
   :width: 100%

Sign-off
--------

The verdict was ``SIGNOFF FAIL coquille_rtr_eco (not signed off): 25 passed; failed:
frozen, slack, clocks, electrical``, a fail rather than open because no pending row of
the ECO level existed yet. Equivalence with the patched RTL's netlist, DRC, LVS, routing,
the drop (0.89% with ideal supplies), the bench on the patched RTL and the mutants passed.
The scan shift passed through all 16 chains (12,419 scan flops), and the count refused
the broken layout with 2,300 moved instances.

.. list-table::
   :header-rows: 1

   * - figure
     - base (r28)
     - ECO revision
   * - setup, func, SS
     - -273.8 ps (1,690 endpoints)
     - -1,242.5 ps (1,761 endpoints, TNS -1,612 ns)
   * - setup, func, TT
     - -12.3 ps (4)
     - -657.9 ps (1,547)
   * - setup, shift, SS
     - passes
     - -16.0 ps (1)
   * - hold, FF
     - -7.0 ps (4)
     - -54.0 ps (14)
   * - hold, SS and TT
     - pass
     - -46.5 ps (2) and -50.8 ps (4)
   * - slew pins at SS
     - 8
     - 101 (worst ``eco1_54/A2`` at 0.973 ns)
   * - capacitance pins
     - 0
     - 3 (worst ``u_switch_alloc.escape_last[3]`` at 70.8 fF against 46.1)
   * - port registers from the mean, SS
     - 58.5 ps
     - 65.2 ps (the same 8 of 1,977 over 50 ps)
   * - clock-pin slew at TT
     - 75.9 ps on 3 pins
     - 76.2 ps on the same 3

The worst setup path starts at the new flop ``u_switch_alloc.escape_last[1]``, an
``SDFHx1`` whose output drives 58.8 fF (0.31 ns), then a patch ``NOR2x1`` that drives
33.1 fF (0.53 ns), and it ends at ``u_switch_alloc.contested[0]`` through the VC
allocator's credit logic and a patch ``XNOR2x1`` at 30.6 fF:

::

   u_switch_alloc.escape_last[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   58.7538  0.7614  0.3117
   eco1_109/Y (NOR2x1_ASAP7_75t_L)                                     33.0983  0.5167  0.5264
   ...
   eco1_14/Y (XNOR2x1_ASAP7_75t_L)                                     30.5823  0.3875  0.1868
   slack (VIOLATED)                                                             -1.2425

The patches are mapped at the smallest drive and each cell is placed at the mean of the
cells it joins, which for ECO 1 lie across the allocators, so the new nets are long and
weakly driven. Every slew and capacitance pin over its limit is on a net of the patch.

Two causes were found for hold. The worst, ``g_port[2].u_output_port.credit_available[1]``
into the scan input of ``u_ahb_regs.u_bank.access_write_data[15]`` at -54.0 ps, is a scan
link of a credit flag that ECO 1 takes over. In the base the link runs through four hold
buffers (``hold36110``, ``hold34696``, ``hold28674``, ``hold34697``) and holds by
+40.5 ps at FF. The step moved the scan input itself onto the flag's new net and left the
buffers behind, so the link lost about 95 ps. The clock of the capturing register is the
same in both layouts (301.0 ps against 298.3 ps at FF, timed with sign-off's extraction).
The second is ECO 2's own paths from ``u_ahb_regs.u_bank.cut_registered`` through three
patch gates into the new ``trunc_flag`` registers (-29.2 ps at FF), which the bank's gated
clock reaches about 70 ps after the launching registers. The shift-mode setup miss runs
from ``u_ahb_regs.u_slave.request_address[1]`` through a patch gate of ECO 2
(``eco2_8``) into ``u_ahb_regs.u_bank.read_data[0]`` under its 1 ns bound.

The frozen check failed on its own configuration: ``FILLER_*`` was listed as an exception
but matched no change, since sign-off does not count the fill that the ECOs place again.

Fixes
-----

Commit 24bd8f7 and the two after it:

* A taken net's scan links move to the flag's new net with their hold buffers, where the
  buffers carry nothing else (``eco_scan_entries`` in ``eco/eco_procs.tcl``).
* A sizing step after the last ECO step (``eco/eco_size.tcl``) gives each new cell that is
  on a failing setup path, or drives a net over a slew or capacitance limit, the next drive
  strength of its family or SLVT, while the worst path through it improves and the hold
  slack through it stays at least 20 ps or what it was. It adds no cell, only the sized
  cells move, and it is counted against the last step's layout.
* ``FILLER_*`` left the frozen exceptions.

ECO 2's hold misses on its own paths need delay cells, which no step adds yet, and the
port-register skew and clock-pin slew are the base's (*R28 clean build with a slew
session after the hold session*).
