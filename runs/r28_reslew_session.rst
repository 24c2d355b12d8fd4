r28 clean build with a slew session after the hold session
==========================================================

The machine was replaced again between sessions, and run r27's build folder went with it.
A fresh clone of commit 5a31f38 was given an empty build folder under ``/var/cache`` and
ran ``make final NUM_CORES=12`` from synthesis at 12:51, with the machine to itself apart
from a CI rehearsal in its first quarter hour. The ECO round's new session was tried on
that layout, committed (ff3797f), and the same clone, pulled to that commit, went on with
``make finish NUM_CORES=12`` and the sign-off run. Commit ff3797f changes only the ECO
round's scripts and ``flow/flow.mk``'s ECO settings, so every stage before the round has
the same inputs at both commits, and the flow's content hashes kept them: the result is
that of one build of ff3797f from an empty folder.

CI rehearsal
------------

``.ci/run`` on another fresh clone of commit 5a31f38 with an empty ``HOME``: 7 passed, 0
failed, exit 0, 12 min 40 s, peak 2.1 GB.

Stages to the route
-------------------

Every stage to the final stage gave run r27's figures exactly, on the same 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures (the flow's own timing), as r27
   * - synthesis, floorplan, macros, pins
     - 12:54
     -
   * - power, scan, global placement
     - 12:57
     -
   * - placement
     - 13:08
     - slow setup -169.9 ps
   * - tree, cts
     - 13:11, 13:29
     - 12,842 hold buffers; slow setup -175.5 ps
   * - hold
     - 13:32
     - 3,431 hold buffers, fast hold +4.6 ps
   * - global route with repair
     - 13:56
     - slow setup -131.8 ps
   * - ``grthold``, three sessions
     - 14:07
     - 13, 2,143 and 310 buffers, each session at its 15 ps margin
   * - route
     - 15:41
     - 0 router markers after 20 iterations (1 h 29 min, peak 43.2 GB); slow setup
       -314.7 ps, slow hold +8.2 ps
   * - final (threshold-voltage swap)
     - 15:46
     - setup -314.7 to -265.4 ps; 8,075 cells to SLVT
   * - ECO round, slew and hold sessions
     - 15:51, 15:52
     - 21 scan flops sized and 113 buffers; 553 hold buffers, 985 nets to route again

The router's markers by iteration were r27's:

.. code-block:: text

   62889 20760 17928 2405 519 185 92 53 47 46 25 23 19 17 17 17 1 1 1 0

The slew and hold sessions now share their steps (``flow/eco_nets.tcl``); both gave r27's
figures to the cell.

The new session: slew after hold
--------------------------------

In r27 all 90 pins that sign-off read over the slew limit at SS were on 12 nets that the
round had changed, 9 of them the input net of a new hold buffer, and the round's route
made those nets two to four times as long as they were on the route stage's layout. The
hold session times the nets it changes without wires, and nothing timed their length
before the route. ``flow/eco_reslew.tcl`` comes between the hold session and the round's
route. It loads both corners, times every net on its global route (the guides that the
route will follow), lowers the slew limit by 20% (on r27's layout that estimate read the
90 pins at 0.92 to 1.18 times their final slew), and gives each driver of a changed net
over the limit the next drive strength of its family. A size that would take the hold
slack at FF through the driver below 20 ps is undone, and that net, like one whose driver
has no larger size, gets a buffer beside the driver:

.. code-block:: text

   ECO reslew: 1233 nets without wires, timed on their global route
   ECO reslew: slew limit 256.0 ps (320 ps less 20%)
   slow max slew violations 261, max capacitance violations 0
   ECO reslew: g_port[6].u_input_port.br_flit[113]$_SDFF_PP0_ kept at SDFHx1_ASAP7_75t_L, since SDFHx2_ASAP7_75t_L would take its hold slack from 36.2 to 19.9 ps
   ECO reslew: g_port[3].u_input_port.br_flit[89]$_SDFF_PP0_ kept at SDFHx1_ASAP7_75t_L, since SDFHx2_ASAP7_75t_L would take its hold slack from 37.1 to 17.6 ps
   ECO reslew: u_vc_alloc.g_target[3].vc_q[1]$_DFF_P_ kept at SDFHx1_ASAP7_75t_L, since SDFHx2_ASAP7_75t_L would take its hold slack from 44.9 to 11.0 ps
   ECO reslew: round 1, 22 drivers over the limit, 19 of them one drive strength up
   ECO reslew: round 2, 8 drivers over the limit, 5 of them one drive strength up
   ECO reslew: round 3, 5 drivers over the limit, 0 of them one drive strength up
   ECO reslew: 5 buffers beside drivers without a larger size
   slow max slew violations 133, max capacitance violations 0
   ECO reslew: the sized cells moved at most 5.78 um in legalization
   ECO reslew: 5 cells added, 19 changed or moved; 76 nets to route again, 25 wires removed

The counts are over every net at both corners against the lowered limit, wired nets
included, whose global-route estimate sign-off does not read: 73 pins over 320 ps before
the session, 9 after. The driver of ``vc_q[1]`` of target 3 is one of r27's two flops
whose output slew equalled that of the hold buffer they drive (0.479 ns in r27's
sign-off).

The first try ended the session, as the other sessions end, with an incremental global
route of the changed nets. It failed with GRT-0116 (congestion) on r27's layout, and with
``-allow_congestion`` it stopped with GRT-0183 (heap underflow in 3D maze routing) on
``_010112_``, a scan link into a flop that the session had sized and the legalizer had
moved. The changed nets now keep their guides: the round's route session already
stretches the nearest guides of a net over a cell outside them (20 nets here), and the 5
new nets between a driver and its buffer get guides over the box of their two cells on M1
to M3.

The round's route and sign-off
------------------------------

The round's route of the whole block on the kept guides (1,263 nets without wires, 20 of
them with guides stretched over a moved cell) started at about 16:03 and reached 0 markers
after 15 iterations:

.. code-block:: text

   64900 21043 18400 2287 482 186 119 97 82 65 47 12 7 7 0
   ECO: the route left 0 router markers
   [INFO DRT-0267] cpu time = 14:08:03, elapsed time = 01:31:07, memory = 37651.96 (MB), peak = 46418.86 (MB)

Its peak of 46.4 GB is the highest of any run (r27: 45.6 GB) and leaves the 48 GB
machine under 2 GB. The ``eco`` stage filled the layout (126,864 filler cells) and the
GDS was streamed at 17:38. The whole ``signoff run --record -j 12`` took 19 min:

.. code-block:: text

   SIGNOFF OPEN coquille_rtr (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r27
     - r28
   * - setup, func, SS
     - -286.0 ps, 1,722 endpoints (TNS -188 ns); TT -24.1 ps on 8
     - -273.8 ps, 1,690 endpoints (TNS -182.8 ns); TT -12.3 ps on 4; the same worst path
   * - hold, SS / TT / FF
     - passes / passes / -6.2 ps (2)
     - passes / passes / -7.0 ps (4, ``xp_in_vc[0]`` into ``g_port[0].u_input_port.vc_hit[1]``)
   * - slew pins over the limit, SS / TT / FF
     - 90 / 31 / 3 (worst 0.525 ns)
     - **8 / 3 / 2** (worst ``_087810_/A1``, 0.381 ns)
   * - capacitance pins over the limit
     - none
     - none
   * - port registers from the mean, SS / TT / FF
     - 59.9 / 58.4 / 57.4 ps (8 over at SS)
     - 58.5 / 57.0 / 56.0 ps (8 over at SS, the worst ``u_ahb_regs.u_bank.read_data[10]``)
   * - clock-pin slew at TT
     - 75.9 ps, 3 pins
     - 75.9 ps, 3 pins (``u_crossbar.out_flit[510]``)
   * - power, wire
     - 250.2 mW, 1,027 mm
     - 250.2 mW, 1,027 mm

The electrical class fell from 90 slew pins at SS to 8. The worst, ``_087810_/A1``, is on
the far net of ``reslew_buffer2``, the ``BUFx4f_ASAP7_75t_R`` that the session put beside
``g_port[6].u_input_port.br_flit[108]`` (9 loads): the buffer itself is too weak for that
net on its route. The other seven pins were not traced in this run. Hold at FF moved from
2 to 4 input-port endpoints (-7.0 ps); the session refused three sizes for hold and
checked the others against a 20 ps guard on global-route estimates, which does not show
whether one of its sizes reaches these endpoints. Not traced.

Own scripts, as ``make own-signoff`` runs them (3 threads, beside the hand-off): 9 passed,
1 failed. Four-state reset and its broken case, the Vt mix (SLVT 19.9% of 114,979 cells)
and its broken case, the scan shift (16 chains, 12,396 flops, longest 820) and its two
broken cases, the floorplan check and its broken case pass or refuse as they must; the
clock-tree script fails, with a spread of 106.1 ps at SS (282.5 to 388.6 ps, against 80),
and refuses its broken tree.

``make handoff`` ran on this layout in full (views, SPEF, standalone SDC, pin order, the
sign-off reports and its checks) and ended with ``hand-off of the base revision``. Its
figures were not yet read into the integration notes.

.. image:: img/r28_eco.png
   :width: 100%

The layout after the ECO round, filled (``make picture PICTURE_STAGE=eco``).
