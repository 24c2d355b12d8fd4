# Coquille-RTR

Coquille-RTR is one router plane of the pod chip: a fault-tolerant 7-port router for
a 16 x 16 x 16 torus, with six torus links and a local port, each moving one 128-bit
flit per cycle in each direction at 1.0 GHz. Packets use three virtual channels (two
dateline classes and an escape channel with negative-first routing), every input
port keeps its own copy of the 4,096-entry route table, a fault-map unit floods link
failures and rewrites the tables, and stranded packets are drained into a
re-inject store. The block is implemented flat in ASAP7 at the slow corner (SS,
0.63 V, 100 C) with 22 SRAM macros.

![routed layout](runs/img/r14_route.png)

The picture is the routed layout of run r14: macro columns at the west and east edges
(regfiles outside, route tables inside), macro rows along the north and south edges, the
re-inject store on the south edge east of the centre, and the crossbar with its centre
register and the allocators in the free centre.

## Targets and results

The RTL is frozen at commit 51adf31 (85,668 cells and 10,027 um2 after synthesis). It
differs from the first freeze (84f768e) by two changes with their reasons: the wire
stage after the crossbar, which splits the crossbar-to-output path that r09's sign-off
showed at -403.6 ps, and the input port's repeated-lookup fix (review row T1), whose
bench test failed first. The layout figures come from run r14, built from the synthesis
with the flow of commit fe8f8b3 and judged by a whole `signoff run` on its GDS
(recorded in `runs/signoff.csv`): `SIGNOFF FAIL` with 23 checks passed, drc, slack, clocks and electrical open, and routing failed only on its stale pending row (0 router violations), which is now removed.
**The block is not signed off.** Setup at the slow corner misses by 249 ps on the output ports' credit reads, hold misses by up to 77 ps, the power grid of that run breaks M6.W.2 at its stacked vias, and port registers sit up to 85 ps from the mean clock arrival. Every miss stands in `signoff/pending` with
its figure.

The flow at the head of the repository has moved on since r14 and has not been routed:
the power grid of the specification's Power grid section (M6.W.2 clean on the power
stage, static drop 2.22% and 1.97% from the top level's bumps on r09's cells), the
clock tree of run r13 and the feed points in the sign-off configuration. The next
`make signoff` rebuilds every stage from the floorplan on.

| target | limit | measured | run |
|---|---|---|---|
| router clock, slow corner | 1.0 ns | sign-off: -249.1 ps in func (2,272 endpoints), +9.9 ps in shift; +0.5 ps at TT | r14 |
| hold, every corner | no violation | sign-off: -26.8 ps at SS, -54.4 ps at TT, -76.7 ps at FF (729 endpoints) | r14 |
| routing | no violation | 0 router violations after 11 iterations | r14 |
| DRC | the kit's deck | 649 M6.W.2 markers at the grid's stacked vias from M5 to M8 (the grid at the head is clean on its power stage, not routed) | r14 |
| LVS, IR drop | clean, 3% per rail | LVS passes; drop passes fed over every M9 strap. From the top level's bumps: 2.22% VDD, 1.97% VSS for the grid at the head on r09's cells (4.50% and 4.14% for the grid of r09 and r14, on r09's cells) | r14; specification, Power grid |
| slew and capacitance | Liberty's limits | 350 pins over the slew limit at SS (worst 0.481 ns), 10 at TT, 18 at FF; none over capacitance | r14 |
| head-flit latency | 8 cycles or less | 8 cycles | bench `test=workload` |
| throughput, every port | 100% | 100% | bench `test=workload` |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches, no exclusion | sign-off, r14 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off, r14 |
| cells | about 50,000 (sign-off ceiling 150,000) | 85,668 after synthesis, 111,400 routed with taps, tree, repair and hold buffers | r14 |
| outline | 3:2, 46% starting utilization at freeze, die area at most 42,861 um2 | core 250.61 x 167.40 um, die 252.77 x 169.56 um (42,860 um2); 46.8% with the wire stage | r14 (goals pass) |
| clock insertion, skew | 350 ps, 80 ps | 278.8 to 335.9 ps (spread 57.0 ps) slow, spread 54.9 ps fast | r14, `make clock-tree` |
| port registers against the mean | 50 ps | up to 79.7 ps at SS, 81.6 ps at TT, 84.8 ps at FF (178 of 1,977 over at SS) | r14 |
| clock-pin slew at TT | 60 ps | 77.8 ps on 17 pins | r14 |
| SLVT share | 35% of cells at most | 12.9% of 111,400 cells | r14, `make vt-mix` |
| scan chains | 16, every scan flop | 16 chains, 12,396 flops (longest 820), shift simulation passes | r14, `make scan-shift` |
| power | (recorded) | 249 mW | r14 |

## What is closed and what is open

Closed:

- The specification, interface, design review table (with the wire stage's findings
  W1 to W5 and the bench's T1), ECO document and integration notes are in `doc/`.
- The RTL with the wire stage passes its self-checking testbench (16 of 16 items),
  with the head-flit latency at exactly 8 cycles and 100% throughput on every port,
  covers 99.8% of lines and 98.9% of branches, and catches 29 of 30 and 19 of 20
  mutants (sign-off, r14). The Murphi link and pipeline models pass
  (`make model`, outside CI).
- The four weaknesses that the bench had found are settled: head bit 31 is reserved,
  one displaced lookup costs a port at most 40 flit cycles (an input-port fix, 27
  measured), a cut of a re-injected packet counts on the local port, and a
  positive-phase escape packet that needs a negative hop is dropped and counted. The
  interface says so and the bench checks each.
- The two mutant survivors (the re-inject RAM's clock inverted, its gate enable stuck
  at 1) cannot change a pin in zero-delay simulation: every input of the RAM comes from
  rising-edge registers and its data is taken only a cycle after a read, and no
  register behind the gate changes while its enable is low. The bars are met with both
  standing.
- The wire estimate before global routing (run r12): detours over the crowded centre,
  not the per-layer RC, made global routing read -249 ps where placement read -46 ps.
  The flow now scales the signal wire RC by 1.5 for setup estimates, and on the
  wire-stage netlist placement and global routing then agree within 13%.
- The outline is fixed at the freeze's core (250.61 x 167.40 um, die 42,860 um2), so
  that RTL changes keep the die, the macros and the pins.
- Both ECO patches are rebased on the frozen RTL; their benches pass on it (16 of 16
  items each), and each patched bench refused the RTL without its ECO (on commit 2578d8a). The ECO scripts for the routed database,
  their count check (seen to refuse a bad case) and `signoff/coquille_rtr_eco.toml` are
  written and were tried on a placed database (run e02).
- `make handoff` writes the views for the top level (GDS, LEF abstract, netlists, SPEF,
  a Liberty view per corner from a session of its own, standalone SDC, pin order and
  the sign-off reports); it was tried in full on r09's routed database.
- The project's own scripts: four-state reset simulation in Icarus, Vt mix, clock
  insertion and spread, scan shift simulation through every chain, and the floorplan
  and scan check; each refuses a broken case (`make own-signoff`).

Open, each with its figure in `signoff/pending` where sign-off or an own script judges it:

- Setup (r14 -249.1 ps). The wire stage removed the output flit paths; what misses now
  is the read of each output port's credits by the input ports' switch allocation and
  the VC allocator, about 20 gates from one edge through the centre to another (run
  r14's endpoint classes). Next: the credit counters beside the allocators, with only
  the credit input register at the edge. The first of three attempts at setup.
- Hold (r14 -76.7 ps at FF). Hold repair on global-route parasitics made no pass in
  ten minutes and was taken out of the global-route stage, and the slow corner's port
  hold (zp_link_up into the fault map) is repaired by no stage.
- Routed ECO stage (runs r10 and r15). Unrouting the nets that cross new cells did not
  keep the router's memory down (35 GB at 20% of its first iteration on a 4,000-cell
  round); `make eco` stays out of the chain to GDS.
- Power grid and clock tree of the head (specification, Power grid; run r13) are not
  routed yet. In r14, 649 M6.W.2 markers, port registers up to 85 ps from the mean and
  a clock-pin slew of 77.8 ps at TT remain.
- Slew: 350 pins at SS, the worst at the crossbar's centre register inputs.
- Routing: r09's M3 spacing violation at the re-inject store's corner did not come
  back in r14, but its cause (the crowded north-west corner of the store, 15 congested
  gcells there at global route) was not changed.
- The ECO revision is not built on a routed base; its scripts, count check and
  sign-off configuration are written and tried on a placed database (run e02). The
  hand-off views are not written for r14, and `doc/integration.rst` still holds
  placeholders for the final figures.
- Cells: 85,668 after synthesis against the plan's estimate of about 50,000.
- The first ECO patch keeps two flops per output and can delay the first escape grant
  by up to two regular grants (see *Coquille-RTR ECO revisions*).

## Using the repository

The project needs the machine's tools as installed: the `signoff` command (the
project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout, and the Debian package `rumur` for the protocol models. CI
installs the rest.

| command | what it does |
|---|---|
| `make test` | everything CI runs: lock, design and bench sign-off, mutants, coverage, the flow through global placement, the early sign-off run and the floorplan check (with its failing case) |
| `make bench` | `signoff run signoff/coquille_rtr.toml --only lock,design,bench` |
| `make model` | the Murphi models (about two minutes) |
| `make synth` ... `make route`, `make finish` | the flow stage by stage in `build/flow` (tree, cts, hold, grt and route after placement), then the GDS |
| `make eco` | a repair round on the routed layout's extraction, routed again (not yet in the chain to GDS) |
| `make signoff` | every stage to GDS, `signoff run` on it, then `make own-signoff` (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-signoff` | the project's own scripts and their broken cases on the routed design |
| `make eco-bench-eco1_alternate`, `make eco-bench-eco2_trunc_flag` | the bench of an ECO patch on a patched copy |
| `make eco-revision` | both ECOs as scripts on the routed base database (see `doc/eco.rst`) |
| `make handoff` | the views for the top level from a routed database (`doc/integration.rst`) |
| `make feed-points`, `make grid-drop` | the top level's bump feed points and the static drop from them |

`build/` may be a link to a folder under `/var/cache`. Every stage is rebuilt when
the content of its inputs changes. A run of sign-off on another flow folder takes
`-D flow=FOLDER`.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/specification.rst`: how the router works, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, flit formats, link bring-up, register map and resets
- `doc/design_review.rst`: the plan review table and the tests that cover it
- `doc/eco.rst`: the two ECO revisions
- `runs/runs.rst`: the table of runs and a record of each
