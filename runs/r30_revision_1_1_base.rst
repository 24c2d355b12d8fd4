r30 first layout of revision 1.1
================================

Revision 1.1 is release 1.0's RTL with the repairs F1 to F9 of *Design review* (the
local port's cut, DROP_COUNT and TRUNC_COUNT counting every packet, FAULT_ADD, floods
kept apart from their entry, the 23/23/18 buffer split, the interrupt mask after a short
router reset) and the SRAM check derate of the constraints (F8). The machine was
replaced between sessions and no build folder survived, so the base was started from
an empty folder. A fresh clone of commit 4dfd527, whose RTL, constraints and flow are
those of the head that carries this record, ran

.. code-block:: text

   make finish NUM_CORES=12

from 23:31 on 12 threads. The stages' own timing at each step, against release 1.0's
build r28 (same flow, release RTL, the SRAM checks without their derate):

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - r30
     - r28
   * - synthesis
     - 23:36
     - 85,593 cells
     - 85,668 cells
   * - floorplan, macros, pins, power, scan, global placement
     - 23:41
     -
     -
   * - placement
     - 23:55
     - slow setup -241.7 ps
     - -169.9 ps
   * - tree, cts
     - 23:59, 00:15
     - 9,849 hold buffers; slow setup -195.8 ps
     - 12,842; -175.5 ps
   * - hold
     - 00:18
     - 3,194 hold buffers, fast hold +5.4 ps
     - 3,431, +4.6 ps
   * - global route with repair
     - 01:11
     - slow setup -181.8 ps; 6 GCells one track over (GRT-0115)
     - -131.8 ps
   * - ``grthold``, slow, both and fast sessions
     - 01:15, 01:25, 01:37
     - 324, 169 and 730 buffers; the both session ended at -26.2 ps of fast hold, short
       of its 15 ps margin, and the fast session then reached the margin; slow setup
       -173.0 ps; 18 GCells one track over
     - 13, 2,143 and 310, each session at its margin
   * - route
     - stopped at 02:17
     - started 01:37; 44,872 markers at 60% of the first iteration, 42.5 GB
     - 0 after 20 iterations

The route was stopped by hand. With the router at 42.5 GB and rising to its usual 45 GB,
the 48 GB machine had no room for the checks that the head's RTL needed in the same
session (the bench, the mutation and coverage checks, the ECO benches and the CI
rehearsal), and the chain's two detailed routes could not have ended before the
session did. The stages up to ``grthold`` are kept in the build folder, so a later
build on the same folder starts from the route.

The layout at the end of ``grthold`` (``flow/picture.tcl``):

.. image:: img/r30_grthold.png
   :width: 600

The floorplan, macro and pin scripts are release 1.0's. The pin order of this build was
not compared with ``doc/pin_order.csv``.

Setup
-----

At global route the worst slow path ran from the VC allocator's ``owned[10]`` through
the switch allocation into the read address of ``g_port[5]``'s upper regfile:

.. code-block:: text

   464.6  clock network delay (propagated)
   547.3 v u_vc_alloc.owned[10]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   ...
  1365.9 v g_port[5].u_input_port.u_buffer.u_ram_hi/raddr_in[1] (fakeregfile_64x64)
   262.6  clock network delay (propagated) at the macro
   -55.0  library setup time
  -181.8  slack (VIOLATED)

The regfile's setup check is now 55 ps, the derated figure of the specification's
budget (50 ps in r28), and its clock arrives 202 ps before the launching flop's. At
placement and after the tree the worst paths were the VC allocator's own state loop
(``owned`` into ``reserved``), as in release 1.0. Revision 1.1 put the local port's
``tx_ready`` on that loop's allocatability terms and VC 2's read address into flops of
its own (its base is no longer a multiple of 16), and the slow corner read 50 ps worse
than r28 at global route. Whether this carries through to sign-off was not measured.

Second session: detailed route, final stage and the ECO round
--------------------------------------------------------------

In the next session the build folder was there (``/var/cache``), and the flow files had not
changed since commit 4dfd527, so a clone of commit 4c08b5b with that folder ran
``make finish NUM_CORES=12`` again from 04:14; every stage up to ``grthold`` was judged up
to date by the content of its inputs and was not run. The route ran alone on the machine.
Its outer ``make`` was stopped by hand at 06:40 (``kill -9``, so that it deleted no
target), the router itself going on to write ``route.odb``, because at that point it was
past the 20 iterations of r28 and the chain looked too long for the session; the router
then reached 0 markers, and the chain was started again from the final stage at 06:46
on commit b6eb309 (the flow's stage inputs unchanged).

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - r30
     - r28
   * - route
     - 06:42
     - 0 router markers at its 32nd iteration (2 h 20 min 28 s, peak 44.0 GB); 1,066,186 um
       of wire, 1,496,603 vias; slow setup -489.1 ps, TNS -389.7 ns; fast hold -35.1 ps
       (the route stage's own extraction)
     - 0 after 20 iterations (1 h 29 min); slow setup -314.7 ps
   * - final (threshold-voltage swap)
     - 06:48
     - slow setup -336.7 ps, TNS -236.0 ns; fast hold -35.1 ps
     - -265.4 ps
   * - ECO round: slew, hold, reslew sessions
     - 06:52, 06:54, 07:00
     - 27 scan flops sized up and 132 buffers; 590 hold buffers (fast hold +9.8 ps on
       the estimate, 0 endpoints failing); 20 drivers sized up and 7 buffers
     - 21 scan flops and 113 buffers; 553 hold buffers

The router's markers by iteration:

.. code-block:: text

   70203 25759 23919 4081 1527 784 456 265 200 172 78 48 40 33 32 32 4 4 4 4 4 1 1 1 1 1 1 1 1 1 0

At the route stage the worst slow path ran from a pointer register through the VC
allocator's request logic into ``u_vc_alloc.reserved[17]``, with hold buffers of
``grthold`` on it (``hold38699``, ``hold37399``, ``hold39291`` and more, 25 to 45 ps
each):

.. code-block:: text

   1700.7 ^ u_vc_alloc.reserved[17]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   1270.1   data required time
   -430.6   slack (VIOLATED)

The ECO round's route (``eco_reroute``, every signal wire taken off and routed again on
the kept guides) started at 07:00 and wrote its layout at 09:14 with 0 router markers
(2 h 14 min, peak 46.4 GB, against r28's 1 h 31 min). Its markers by iteration:

.. code-block:: text

   72078 26105 24140 4281 1482 867 451 308 255 213 112 70 47 46 46 43 38 51 30 18 18 2 2 2 2 2 2 2 2 2 0

The fill, DEF and extraction of the round (``eco.odb``, ``eco.spef``) followed at 09:18,
and the GDS (``final.gds``) at 09:18.

At the end of the second session the GDS had been written but nothing had been signed
off; run e08 had run both ECO steps on this run's ``grthold`` layout as a trial.

Third session: sign-off
-----------------------

The build folder was there again, and a clone of commit 5c2a1ea (no stage input changed
since 4dfd527) judged every stage up to date, so the layout signed off is the one streamed
at 09:18. ``signoff run signoff/coquille_rtr.toml --record -j 8`` ran from 14:38 (33 min)
and renewed ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN coquille_rtr (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r30 (revision 1.1)
     - r28 (release 1.0)
   * - setup, func, SS
     - -334.2 ps, 1,994 of 27,065 endpoints (TNS -233.7 ns), the worst path
       ``g_port[3].u_output_port.control_stage[0]`` into ``u_vc_alloc.owned[20]``
     - -273.8 ps, 1,690 endpoints (TNS -182.8 ns)
   * - setup, func, TT
     - -32.1 ps, 9 endpoints, the same path
     - -12.3 ps, 4 endpoints
   * - hold, FF (both modes)
     - -3.9 ps, 28 endpoints (``xn_in_flit[122]`` into ``g_port[1].u_input_port.in_flit_q[122]``);
       SS and TT pass
     - -7.0 ps, 4 endpoints
   * - slew pins over the limit, SS / TT / FF
     - 24 / 22 / 17 (worst ``wire7549/A``, 0.446 ns at SS)
     - 8 / 3 / 2
   * - port registers from the mean, SS / TT / FF
     - 67.6 / 62.6 / 60.8 ps (30 of 1,977 over 50 ps, the worst
       ``g_port[6].u_input_port.in_flit_q[116]``)
     - 58.5 / 57.0 / 56.0 ps (8 over)
   * - clock-pin slew at TT
     - 78.2 ps on 9 pins
     - 75.9 ps on 3 pins

DRC, LVS, routing, IR, equivalence, the gate-level simulations (24 of 24), the bench
(16 of 16), coverage and the mutation check passed. ``make own-signoff`` (14:38 to 15:08):
9 passed, 1 failed. Four-state passes (45 control outputs known in 307 samples), the
threshold-voltage mix passes (18.3% SLVT of 118,217 cells), scan shift passes (12,619 flops
in 16 chains, the longest 834), the floorplan check reports its listed miss (starting
utilization 47.2%), every broken case is refused; the clock-tree script fails (SS: 88
sinks over 350 ps, spread 108.0 ps from 264.1 to 372.2 ps; FF: spread 90.7 ps).

Revision 1.1 misses release 1.0's setup figure by 60.4 ps at SS and 19.8 ps at TT. The
hand-off, the release bars and the ECO revision were not run on this layout: it is not
the one that revision 1.1 will be signed off on.

Where the 60 ps come from
-------------------------

*RTL.* Both RTLs were synthesized by the flow's synthesis (release 1.0's RTL, commit
51adf31, in a scratch clone with the head's flow) and timed at SS without wires or clock
tree. The VC allocator's worst state endpoint has 220.1 ps of slack with release 1.0's RTL
(``g_port[0].u_output_port.credit_available[2]`` into ``u_vc_alloc.reserved[17]``, 734.2 ps)
and 234.4 ps with revision 1.1's (``u_vc_alloc.owned[5]`` into ``owned[16]``, 727.2 ps); the
input ports' worst register, 91.9 and 123.2 ps. The local port's ``tx_ready`` on the
allocator's terms and VC 2's read-address flops do not lengthen the netlist's paths, so
the difference is the layout's.

*Hold buffers on the setup paths.* The worst path after the final stage (-336.7 ps)
carries eight hold buffers (``hold38696`` to ``hold38699``, ``hold37399``, ``hold39297``,
``hold39298``, ``hold38718``), 194 ps of its delay. Read in ``grthold_slow.odb``,
``grthold_both.odb`` and ``grthold.odb``, seven of them first appear after the fast session
and one (``hold37399``) after the both session; ``hold38621`` and ``hold39291`` on the next
paths are the fast session's too. The fast
session loads the fast corner alone, so it cannot see the slow corner's setup, and it
repaired every path that the both session had left. In r28 the both session reached its
margin with 2,143 buffers and the fast session added 310; in r30, whose placement read
72 ps worse on the allocator's loop, the both session's slow-setup check refused most of
its candidates (169 buffers, fast hold left at -26.2 ps) and the fast session added 730.
Timed with the slow libraries on the placement estimate, 317 of those 730 buffers sit on
paths that fail setup at SS. The ECO round's hold session had the same blindness (fast
corner alone, every path).

Mend (commit dabf81b): the grthold fast session and the ECO round's hold repair leave the
paths between registers and macros to a session with both corners loaded, and repair the
port paths alone at the fast corner. On r30's ``grthold_both`` layout the fast session then
added 427 buffers (the session was stopped by the machine's memory while it took its false
paths off again, so that step was dropped). The two-session ECO hold repair on r30's
``eco_slew`` layout repaired 80 register endpoints (-36.7 ps) with 119 buffers and 560
with the 20 ps margin, slow setup unchanged at -336.7 ps, then 44 port endpoints
(-14.7 ps) with 57 buffers and 294 with the margin. Run r31 lays the block out again with
it.
