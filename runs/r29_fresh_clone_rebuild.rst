r29 fresh clone of the release head rebuilt on a replaced machine
==================================================================

The machine was replaced between sessions, and every build folder under ``/var/cache``
went with it (runs r28 and e06 among them). A fresh clone of commit 136c9d7, the head
then, was given an empty build folder under ``/var/cache`` and ran

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 12"

from 22:19, with the machine to itself apart from the CI rehearsal in its first quarter
hour. The commits after 136c9d7 change only the ECO steps, the ECO sign-off
configuration, the records and the documents, so the base's stages have the same inputs
at the head. The replaced machine is a Debian 13 host whose single-thread stages run
slower than the last one's: the global route's repair took 45 min against 24 in r28, and
the detailed route 1 h 45 min against 1 h 29 min, on the same 12 threads.

CI rehearsal
------------

A second rehearsal at commit 7ba3a22, after runs r29's sign-off and e07, gave the same:
7 passed, 0 failed, 16 min 10 s, head-flit latency 8 cycles, throughput 100%, 99.8% of
lines and 98.9% of branches, mutants 29 of 30 and 19 of 20. The first:

``.ci/run`` on another fresh clone (commit 93c8e93) with an empty ``HOME``: 7 passed, 0
failed, exit 0, 16 min 10 s, peak 2.1 GB. Its bench figures: head-flit latency 8 cycles,
throughput 100% on every port, 99.8% of lines and 98.9% of branches covered, mutants 29
of 30 and 19 of 20 (the two known survivors).

Stages
------

Every stage gave run r28's figures exactly, on the same 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - done at
     - figures (the flow's own timing), as r28
   * - synthesis, floorplan, macros, pins
     - 22:22
     - 
   * - power, scan, global placement
     - 22:26
     - 
   * - placement
     - 22:40
     - 
   * - tree, cts
     - 22:45, 23:10
     - 12,842 hold buffers; slow setup -175.5 ps
   * - hold
     - 23:13
     - 
   * - global route with repair
     - 23:58
     - slow setup -131.8 ps
   * - ``grthold``, three sessions
     - 00:13
     - 13 (slow), 2,143 (both corners' registers) and 310 (fast) buffers, each session
       at its 15 ps margin
   * - route
     - 02:04
     - 0 router markers after 20 iterations (1 h 44 min 38 s, peak 42.8 GB); slow setup
       -314.7 ps, slow hold +8.2 ps
   * - final (threshold-voltage swap)
     - 02:08
     - setup -314.7 to -265.4 ps (TNS -177.5 ns); 8,075 cells to SLVT
   * - ECO round, slew, hold and reslew sessions
     - 02:10, 02:11, 02:13
     - 21 scan flops sized and 113 buffers; 103 + 450 hold buffers (+5.9 ps at FF);
       19 drivers sized and 5 buffers; 1,263 nets without wires

The router's markers by iteration were r28's:

.. code-block:: text

   62889 20760 17928 2405 519 185 92 53 47 46 25 23 19 17 17 17 1 1 1 0

The pin order table written from this build's pins stage (``handoff/pin_order.tcl`` on
``pins.odb``) holds the same 2,042 rows as the committed ``doc/pin_order.csv``.

The round's route
-----------------

The round's route of the whole block on the kept guides (1,263 nets without wires, 115,511
signal wires removed) started at about 02:14 and reached 0 markers after 15 iterations,
r28's sequence:

.. code-block:: text

   64900 21043 18400 2287 482 186 119 97 82 65 47 12 7 7 0
   ECO: the route left 0 router markers
   [INFO DRT-0267] cpu time = 14:03:52, elapsed time = 01:31:54, memory = 37738.29 (MB), peak = 45537.47 (MB)

The ``eco`` stage filled the layout and wrote its extraction at 03:51, and the GDS was
streamed at 03:52, 5 h 33 min after the build began. The sign-off run started at once.

What this run shows, and what it does not
-----------------------------------------

The base's chain is repeatable from a fresh clone on another machine, stage by stage and
marker for marker, so run r28's layout and sign-off figures are those of the head. The
whole ``make signoff`` (the base to GDS and its sign-off, the own scripts, then the ECO
revision and its sign-off) takes longer than one working session: on this machine the
base alone took 5 h 33 min to its GDS, and the ECO revision needs about 2 h 30 min more
(run e06). The session ended its work at 04:14, while the sign-off run
(``signoff run --record -j 12``, started at 03:52) was still on its last checks, so its
verdict and report were not read. Its printed lines up to then: lock, size, placement,
structure, design, grid, crossings, bench (16 of 16), equiv, coverage, LVS, parasitics,
corners, macros, power, gate-level simulation, IR, DRC and mutants passed; slack (38 of
42 items) and electrical (7 of 13) were open under their pending rows; frozen, rebuilt
and antenna were not applicable. Routing, clocks and the rest had not printed. The own
scripts, the release bars and the ECO revision were not reached. The build folder keeps
every stage to the GDS, so a later session on the same folder resumes at the sign-off.

Sign-off and own scripts, in the next session on the same folder
-----------------------------------------------------------------

The build folder survived into the next session. The same clone, pulled to commit
9492bde (which changes only the ECO steps, records and documents, so every base stage
kept its inputs' content), ran the same ``make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record
-j 12"`` from 04:32. It started at the base's sign-off, as the stages' content hashes
said, and built nothing before it.

.. code-block:: text

   SIGNOFF OPEN coquille_rtr (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 21 min (1,271 s on 12 cores). Every open item printed r28's figures: setup
-273.85 ps in func at SS (1,690 of 26,619 endpoints, 182.8 ns in all) and -12.3 ps at TT
(4); hold -7.0 ps at FF on 4 endpoints in both modes; 8 slew pins at SS (worst
``_087810_/A1`` 0.3808 ns), 3 at TT, 2 at FF; port registers 58.5 ps from the mean at SS,
57.0 at TT, 56.0 at FF (8 of 1,977); clock-pin slew 75.9 ps at TT on 3 of 12,422 pins. The
15 figures that ``--record`` wrote to ``runs/signoff.csv`` equal the committed ones, so
the file did not change.

The own scripts (``make own-signoff``) then gave 9 passed and 1 failed, the listed miss:

- ``clock-tree`` fails: at SS 1,568 sinks over 350 ps of insertion (the latest
  ``g_port[0].u_input_port.entry_route[52]`` at 388.6 ps) and a spread of 106.1 ps
  (282.5 to 388.6 ps); at FF a spread of 102.0 ps (193.5 to 295.6 ps). Its broken case is
  refused.
- ``fourstate``, ``vt-mix`` (19.9% SLVT of 114,979 cells), ``scan-shift`` (16 chains,
  12,396 of 12,396 scan flops, longest 820, 168 s) and ``check-floorplan`` pass, and each
  refuses its broken case.

The base revision's result at the head is therefore r28's, from a fresh clone on another
machine, in two sessions on one build folder: 5 h 33 min to the GDS, then 21 min of
sign-off and 14 min of own scripts.

Release bars
------------

``signoff run signoff/coquille_rtr.toml --release -j 8`` ran on the same folder at commit
9492bde from 05:13, with its own output folder, beside the ECO revision's first steps. It
took 33 min (1,952 s on 8 cores):

.. code-block:: text

   SIGNOFF FAIL coquille_rtr (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

The three classes that the ordinary run leaves open under ``signoff/pending`` fail under
the release bars with the same items (slack 38 of 42, clocks 11 of 16, electrical 7 of
13). The record check, which the release bars add, compared 17 figures with
``runs/signoff.csv`` and passed. The base revision is not released as signed off.

Hand-off
--------

``make handoff HANDOFF_NAME=base NUM_CORES=3`` wrote the base's views from this folder at
commit 7d291f4 (05:53 to 06:10, 609 s in its sessions, the largest at 1.3 GB): GDS, LEF
abstract, both netlists, SPEF and Liberty views for SS, TT and FF (a session a corner),
the constraints of both modes for each corner, the sign-off reports and the pin order,
with their checksums. Its own checks passed (abstract against the database, standalone
constraints against the flow's). The mean register arrivals that it wrote equal those
in the integration notes from r28's hand-off (``clk_router`` 297.1, 243.3 and 216.6 ps
at SS, TT and FF), and its pin order equals the committed ``doc/pin_order.csv`` row for
row.

