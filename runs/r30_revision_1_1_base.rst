r30 first layout of revision 1.1, stopped in detailed routing
=============================================================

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

Not done
--------

Detailed routing, the final stage, the ECO round, the GDS, the sign-off run, the own
scripts and the hand-off have not run on revision 1.1, and neither has any ECO step.
No figure of this run is a sign-off figure.
