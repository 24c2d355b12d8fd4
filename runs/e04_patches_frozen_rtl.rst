E04 ECO patches on the frozen RTL
=================================

Run e01 made the two patches against commit 2578d8a. The RTL was frozen later at commit
51adf31, whose input port carries the repeated-lookup fix and the settled weaknesses, so
the patches' benches, refusals and trial synthesis ran again at commit 9190ba4 (RTL
51adf31) with e01's commands, one or two threads each, beside run r27's detailed route.
The base netlist is r27's synthesis of the same sources.

.. code-block:: text

   make eco-bench-eco1_alternate eco-bench-eco2_trunc_flag NUM_CORES=2
   make eco-refuse-eco1_alternate eco-refuse-eco2_trunc_flag NUM_CORES=2
   make eco-compare-eco1_alternate eco-compare-eco2_trunc_flag \
     ECO_BASE_NETLIST=<r27 build>/flow/synth.v NUM_CORES=1
   make eco-cells-eco1_alternate eco-cells-eco2_trunc_flag

Both patches applied with line offsets only (5 lines in the bench for ECO 1, 3 for
ECO 2). Each patched copy passed all 16 bench items through the sign-off command (82 s
and 81 s, head latency 8 cycles, port throughput 100%). Each patched bench refused the
frozen RTL: ECO 1 in the fairness run (escape and regular flits at ``zp`` do not
alternate, 133 repeats), ECO 2 in the cut-input, cut-output and stranded runs
(TRUNC_FLAG reads zero).

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - buffer read slack
     - allocator flops slack
   * - base
     - 85,668
     - 12,444
     - +144.4 ps
     - +243.6 ps
   * - ECO 1
     - 86,039 (+371)
     - 12,458 (+14)
     - +134.4 ps (-10.0)
     - +212.3 ps (-31.3)
   * - ECO 2
     - 85,625 (-43)
     - 12,455 (+11)
     - +153.5 ps (+9.1)
     - +253.0 ps (+9.4)

The flop counts are again exactly what the patches add. The cell counts and slacks
scatter as in e01, since any change of logic re-maps the whole flat block: ECO 2 adds
logic and leaves the allocator alone, yet the netlist lost 43 cells and the allocator
gained 9.4 ps. The changed modules alone give e01's figures (switch allocator 2,084 to
2,271 cells with ECO 1, AHB registers 3,405 to 3,289 with ECO 2). ECO 1's worst
buffer-read path now starts at an output port's ``credit_available`` flop, as the base's
worst allocator path does; it costs 10.0 ps of the 100 ps that the specification keeps
free for it. The 150-cell limit is judged on the database ECOs (run e03), not here.

Not done: mutation, coverage, gate-level simulation and equivalence of the patched RTL,
and any timing of the patched netlists with placement or wires.
