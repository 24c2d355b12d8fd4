E01 ECO trial synthesis
=======================

Both ECO patches were made again against commit 2578d8a, whose RTL has the wire stage
(centre register after the crossbar, four-edge hold at the output ports) and whose bench
has the ``init_midstream`` phase. ECO 1's call of its fairness test had lost its context
there and now follows ``switch_fairness`` in the fairness run. ECO 2 applied with an
offset and was only written out again. Each patch was then applied to its own copy of
the sources, run through the bench by the sign-off command and synthesized once with
the project's synthesis settings, one thread each. OpenSTA in ``openroad`` read each
netlist at the slow corner with ideal clocks and ``constraints/func.sdc``. Two groups of
the switch-allocation paths are reported: the paths into the regfiles' read address and
enable (the buffer read), and the paths into the switch allocator's own flops.

The base netlist is the flow's synthesis of the same sources with the same settings
(the synthesis stage's input hash is the same), 85,885 cells.

.. code-block:: text

   make eco-bench-eco1_alternate eco-bench-eco2_trunc_flag ECO_BUILD=<build> NUM_CORES=2
   make eco-refuse-eco1_alternate eco-refuse-eco2_trunc_flag ECO_BUILD=<build> NUM_CORES=2
   make -j2 eco-compare-eco1_alternate eco-compare-eco2_trunc_flag ECO_BUILD=<build> \
     ECO_BASE_NETLIST=<base build>/synth.v FLOW_BUILD=<base build> NUM_CORES=1
   make eco-cells-eco1_alternate eco-cells-eco2_trunc_flag ECO_BUILD=<build>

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
     - 85,885
     - 12,415
     - +151.9 ps
     - +249.0 ps
   * - ECO 1, turn from registered grants
     - 85,907 (+22)
     - 12,429 (+14)
     - +150.2 ps (-1.7)
     - +234.1 ps (-14.9)
   * - ECO 2
     - 86,203 (+318)
     - 12,426 (+11)
     - +142.1 ps (-9.8)
     - +232.5 ps (-16.5)

The flop counts are exactly what the patches add (two per output for ECO 1, and for
ECO 2 seven flags, their registered OR, a two-stage synchronizer and a mask bit). The
cell counts are not: ECO 2 leaves the allocator alone, yet its slack moved by 10 ps and
17 ps, and the netlist grew by 318 cells where its database ECO adds 81 (*E02 database ECOs
on the study layout*). Any
change of logic re-maps the whole flat block, so neither figure says whether an ECO
fits its 150 cells. Synthesizing the changed modules alone (``eco-cells``) shows the
same scatter: the switch allocator goes from 2,084 to 2,271 cells with ECO 1, and the AHB
registers go from 3,405 to 3,289 with ECO 2, although ECO 2 only adds logic. Neither
module changed with the wire stage, so these are the figures of the earlier run.

On the buffer read, the specification keeps 100 ps free for ECO 1. ECO 1 now costs
1.7 ps there, well inside the scatter of 10 ps that ECO 2 shows without touching the
allocator. In the base the worst buffer-read path starts at an input port's route flop
(``packet_route``); with either patch it starts at an output port's hold flop
(``control_stage[0]``), whose hold reaches the read address through the allocator in
both revisions, and it does not pass the new turn flops.

The limit is judged on the database ECOs instead, which insert the cells into the
routed base and count them there (*Coquille-RTR ECO revisions*, section Applying the ECOs
to the base database).

Benches
-------

Each patched copy ran the bench through the sign-off command: all 16 items passed for
both, in 66 s and 68 s, with head latency 8 cycles and port throughput 100%. In the
fairness run, ``zp`` carried 200 escape, 100 ``yn`` and 100 ``zn`` flits in 400 cycles
with ``zn`` flits at most 4 cycles apart. ``make eco-refuse-*`` put the frozen RTL back
under each patched bench, and both refused it: ECO 1 in the fairness run (133 repeats of
a class at ``zp``), ECO 2 in the cut-input, cut-output and stranded runs (TRUNC_FLAG
reads zero). The bench still has 12 runs, as the ECOs' tests sit inside existing ones.

Not done
--------

* The exact arbiter of ECO 1 and the base with two renamed allocator signals were not
  synthesized again on this RTL. Their earlier figures (exact arbiter 44 ps off the
  buffer read, renamed base identical to the base) are from commit 7bd7bee.
* The patched RTL was not run through mutation, coverage, gate-level simulation or
  equivalence here. The design and lock checks were not run on the copies.
* Hold and the fast corner were not looked at, and no timing with placement or wires
  was made for the patched netlists.
