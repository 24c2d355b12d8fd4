# Coquille-RTR

Coquille-RTR is one router plane of the pod chip: a fault-tolerant 7-port router for
a 16 x 16 x 16 torus, with six torus links and a local port, each moving one 128-bit
flit per cycle in each direction at 1.0 GHz. Packets use three virtual channels (two
dateline classes and an escape channel with negative-first routing), every input
port keeps its own copy of the 4,096-entry route table, a fault-map unit floods link
failures and rewrites the tables, and stranded packets are drained into a
re-inject store. The block is implemented flat in ASAP7 at the slow corner (SS,
0.63 V, 100 C) with 22 SRAM macros.

![routed layout](runs/img/r09_route.png)

The picture is the routed layout of run r09: macro columns at the west and east edges
(regfiles outside, route tables inside), macro rows along the north and south edges, the
re-inject store on the south edge east of the centre, and the crossbar and allocators in
the free centre.

## Targets and results

The RTL is frozen at commit 84f768e (83,183 cells after synthesis), with one change since:
the input port's credit hold for a repeated lookup (review row T1), which no layout run has
taken in yet. The layout figures
come from run r09, built from an empty build folder with the flow of commit fa7aa55 (the
flow has changed since, see the open items) and
judged by whole `signoff run`s on its GDS (recorded in `runs/signoff.csv`). The last one
ends in `SIGNOFF OPEN`: 24 checks pass, and routing, drc, slack, clocks and electrical
are open.
**The block is not signed off.** Setup at the slow corner misses by 404 ps on long wires
that the flow's estimates did not see, hold misses by up to 47 ps, the power grid breaks
one M6 rule at its stacked vias, and the clock tree misses its limits. Every miss stands
in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| router clock, slow corner | 1.0 ns | sign-off: -403.6 ps in func (3,448 endpoints), +6.8 ps in shift; -9.7 ps after repair on placement estimates | r09 |
| hold, every corner | no violation | sign-off: -15.3 ps at SS, -28.8 ps at TT, -46.9 ps at FF (609 endpoints) | r09 |
| routing | no violation | 1 router violation (M3 spacing at the re-inject store's corner) after 20 iterations | r09 |
| DRC | the kit's deck | 653 M6.W.2 markers at the grid's stacked vias from M5 to M8 | r09 |
| LVS, IR drop | clean, 3% per rail | pass; static IR drop 1.78% | r09 |
| slew and capacitance | Liberty's limits | 3,373 pins over the slew limit at SS (worst 0.751 ns), 4 over capacitance | r09 |
| head-flit latency | 8 cycles or less | 8 cycles | bench `test=workload` |
| throughput, every port | 100% | 100% | bench `test=workload` |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches, no exclusion | sign-off, r09 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off, r09 |
| cells | about 50,000 (sign-off ceiling 100,000) | 83,161 after synthesis, 106,410 placed with taps, tree, repair and hold buffers | r09 |
| outline | 3:2, 46% starting utilization | core 250.61 x 167.40 um, die 252.77 x 169.56 um (42,860 um2) | r09 |
| clock insertion, skew | 350 ps, 80 ps | 285.8 to 382.6 ps (spread 96.7 ps) slow, spread 83.7 ps fast; missed | r09, `make clock-tree` |
| port registers against the mean | 50 ps (sign-off's clocks check) | up to 71.3 ps at SS (144 of 1,979 registers over) | r09 |
| SLVT share | 35% of cells at most | 11.6% of 106,410 cells in the routed database | r09, `make vt-mix` |
| scan chains | 16, every scan flop | 16 chains, 11,450 flops, shift simulation passes | r09, `make scan-shift` |
| power | (recorded) | 245 mW, 205 mW of it in the SRAMs' Liberty figures | r09 |

## What is closed and what is open

Closed:

- The specification, interface, design review table and ECO document are in `doc/`.
- The full RTL passes its self-checking testbench (16 of 16 items at sign-off), covers
  99.8% of lines and 98.9% of branches, and catches 29 of 30 and 19 of 20 mutants. Gate
  simulation (24 of 24 items), equivalence, structure and clock-domain crossings pass
  (sign-off, r09).
- The Murphi link and pipeline models pass (`make model`, outside CI).
- The block has been built from an empty build folder to GDS (r09) and judged by a
  whole sign-off run in both modes at the three corners: 24 checks pass, among them
  LVS, IR drop, the constraint checks, parasitics, corners, power, placement, grid,
  macros and record, and every miss is listed.
- Timing repair after the clock tree completes: setup on the slow corner, hold of the
  register paths in the same stage, and hold of the port paths at the fast corner in a
  hold stage of its own (see run r09 for the port budgets moved by the mean arrival).
- Both ECO patches are written with their bench tests and synthesized against the
  base (run e01).
- The project's own scripts: four-state reset simulation in Icarus, Vt mix, clock
  insertion and spread, scan shift simulation through every chain, and the
  floorplan and scan check; each refuses a broken case (`make own-signoff`).
- RTL freeze is declared at commit 84f768e.
- The four weaknesses that the bench had found are settled. Head bit 31 is reserved
  for the re-inject store, a cut of a re-injected packet counts on the local port, and
  a positive-phase escape packet that needs a negative hop is dropped and counted; the
  interface says so and the bench checks each (`test=cut_output` and `test=deadlock`).
  A repeated lookup no longer displaces the next head's lookup, so one displaced lookup
  costs a port at most 40 flit cycles (27 measured in `test=bringup`) instead of 2% for
  as long as a single-flit stream on two VCs lasts.

Open, each with its figure in `signoff/pending`:

- Setup. The flow's post-route timing had read +113 ps because it never annotated the
  extracted parasitics (the same fault explains r08's gap). With sign-off's SPEF read
  into the flow, the flow gives sign-off's -403.6 ps exactly. The worst paths cross the
  die on weak drivers (an AND3x1 driving 34 fF over 100 um). The route stage now reads
  its own extraction back, and repair at global route is on again (commit 391803e). In
  run r11 global routing showed -387.4 ps where the placement estimates had shown
  -9.7 ps, and its repair reached -148.6 ps, so the flow's wire estimate before global
  routing must come closer to the extraction, and the output flit paths need a look at
  placement.
- Hold: 609 endpoints at FF, the input port registers and the SRAMs' address pins after
  routing.
- ECO round on the routed database (`make eco`, run r10): its repair took setup from
  -403.6 to -99.7 ps and hold to the margin, but its detailed routing did not converge
  (1.77 million markers under kept wires, 46.8 GB) and was stopped. It is not in the
  chain to GDS.
- Power grid: the stacked vias from M5 to M8 leave M6 landings 0.774 um tall, over the
  0.64 um limit of M6.W.2. Narrower M8 straps or M7 straps between are the fix.
- Clock tree: 285.8 to 382.6 ps, spread 96.7 ps on r09's layout. The tree stage of run
  r13 gives 272.0 to 332.3 ps with a spread of 60.3 ps on r09's placement and passes
  `make clock-tree`. Globally routed, its port registers stay within 49.3 ps of the mean
  at SS and its clock pins' slew at 41.9 ps at TT, against sign-off's 71.3 ps and
  124.6 ps on r09's routed tree. That leaves under 1 ps on the port registers, and the
  tree has not been routed in detail.
- Cells: 83,161 after synthesis against the plan's estimate of about 50,000 (the ceiling
  of sign-off is 100,000).
- The database ECO scripts and the ECO sign-off configuration are not written.
- Mutant survivors: the re-inject RAM's clock inverted and its gate enable stuck at 1.
  Neither changes a pin in zero-delay simulation: the store never reads in a cycle
  whose read data is taken, and no register behind the gate changes while its enable
  is low. The bars are met with both left standing.
- The input port change of W1 is neither synthesized nor placed yet.
- The first ECO patch keeps two flops per output and can delay the first escape grant
  by up to two regular grants; the pod architects have not approved the change.
- The review's B1 trunk on M7 with double width and spacing is not applied: the trunk
  buffer is inserted, but the double spacing is taken off every clock net because it
  slowed global routing several times over.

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
