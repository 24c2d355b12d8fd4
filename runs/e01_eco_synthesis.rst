E01 ECO trial synthesis
=======================

Both ECO patches were applied to a copy of the RTL of commit 7bd7bee and synthesized
once with the project's synthesis settings, one thread each, in about eight minutes
per run. The base netlist came from the same commit and settings in its own build
folder and has the same cell count as the flow's own (82,586). OpenSTA in
``openroad`` then read each netlist at the slow corner with ideal clocks and
``constraints/func.sdc``. Two groups of the switch-allocation paths are reported: the
paths into the regfiles' read address and enable (the buffer read), and the paths
into the switch allocator's own flops.

.. code-block:: text

   make eco-compare-eco1_alternate eco-compare-eco2_trunc_flag \
     ECO_FROM=<export of 7bd7bee> ECO_BASE_NETLIST=<base build>/synth.v NUM_CORES=1
   make eco-cells-eco1_alternate eco-cells-eco2_trunc_flag ECO_FROM=<export of 7bd7bee>

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - buffer read slack
     - allocator flops slack
   * - base
     - 82,586
     - 11,484
     - +160.0 ps
     - +245.8 ps
   * - ECO 1, turn from registered grants
     - 82,480 (-106)
     - 11,498 (+14)
     - +136.6 ps (-23.4)
     - +219.1 ps (-26.7)
   * - ECO 1, exact arbiter (not kept)
     - 82,968 (+382)
     - 11,491 (+7)
     - +115.6 ps (-44.4)
     - +193.2 ps (-52.6)
   * - ECO 2
     - 82,858 (+272)
     - 11,495 (+11)
     - +152.2 ps (-7.8)
     - +229.2 ps (-16.6)
   * - base with two allocator signals renamed
     - 82,586
     - 11,484
     - +160.0 ps
     - +245.8 ps

The flop counts are exactly what the patches add (two per output for ECO 1, and for
ECO 2 seven flags, their registered OR, a two-stage synchronizer and a mask bit). The
cell counts are not. ECO 2 leaves the allocator alone, yet its slack moved by 8 ps and
17 ps, and the whole netlist grew by 272 cells where the logic added is about 55
cells. The renamed base gives the identical netlist, so the flow is repeatable, but
any change of logic re-maps the whole flat block. Synthesizing the changed modules
alone (``eco-cells``) shows the same scatter: the switch allocator goes from 2,084 to
2,271 cells with ECO 1 and to 2,379 with the exact arbiter, and the AHB registers go
from 3,405 to 3,289 with ECO 2, although ECO 2 only adds logic.

So the 150-cell limit cannot be judged from a new netlist. It will be judged on the
database ECO, which inserts cells into the routed base. The cells that each change
needs there, counted by hand from the patches:

.. list-table::
   :header-rows: 1

   * - change
     - cells to insert
   * - ECO 1: per output two flops, the escape-grant and pointer-enable gates, the
       contested and last-class next state, two class masks and one gate in each of
       its three output VCs' open terms
     - about 100 (14 per output)
   * - ECO 2: eight flops and three fabric flops, the clear decode, the flag next
       state, the seven-input OR, the read-data terms and the interrupt term
     - about 55

The first exact arbiter took the escape bid out of each output's seven bids, ran the
round-robin over the regular bids and selected between them, which needs three gates
for each of the 49 input and output pairs (about 220 cells by hand). It was replaced
by the turn from registered grants, which needs no gate per pair. Its two differences
from an exact arbiter are given in *Coquille-RTR ECO revisions*.

On the buffer read, the specification keeps 100 ps free for ECO 1. The kept version
takes about 23 ps of it in synthesis and the exact arbiter 44 ps, each within the
scatter of about 10 ps to 17 ps that ECO 2 shows. The worst buffer-read path of ECO 1
starts at an output port's hold flop and does not pass the new turn flops.

Benches
-------

Each patched copy ran the bench through the sign-off command (``make eco-bench-*``):
all 16 items passed for both, in 151 s and 148 s, with head latency 7 cycles and
port throughput 100%. In the fairness run, ``zp`` carried 200 escape, 100 ``yn`` and
100 ``zn`` flits in 400 cycles with ``zn`` flits 4 cycles apart. ``make eco-refuse-*``
put the frozen RTL back under each patched bench, and both refused it: ECO 1 in the
fairness run (133 repeats of a class at ``zp``), ECO 2 in the cut-input, cut-output
and stranded runs (TRUNC_FLAG reads zero). A build of ECO 1 whose pointer also moves
on escape grants failed the fairness run with ``zn`` waiting 401 cycles, and passed
before the bench also counted the gap up to the end of the window. That build was made
by hand and is not a make target. ``make eco-compare-bad`` refuses a summary that
lacks the allocator timing.

The patches were then made again against commit 6095d20, whose RTL changes touch
neither patched file. Applied to the sources of that commit together with the bench
changes not yet committed, both benches passed all 16 items again (144 s and 140 s).
The synthesis figures above were not repeated on that commit.

Not done
--------

* The patched RTL was not run through mutation, coverage, gate-level simulation or
  equivalence. The design and lock checks were not run on the copies.
* Hold and the fast corner were not looked at, and no timing with placement or wires
  was made for the patched netlists.
* The hand counts above are estimates. The placed-instance movement limit (1%) can
  only be measured by the database ECO.
