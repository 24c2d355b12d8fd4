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

Not done
--------

The GDS was written too late in the session for the sign-off run (about 21 min in r29),
so ``signoff run``, the own scripts, the hand-off and the release bars have not run on
revision 1.1, and neither has any ECO step on its routed layout (run e08 ran both steps on
this run's ``grthold`` layout as a trial). Every stage through the GDS is kept in the
build folder, so the next session starts from the sign-off. No figure of this run is a
sign-off figure. Against r28, revision 1.1 reads 175 ps worse at the route stage and
71 ps worse after the final stage in the flow's own timing.
