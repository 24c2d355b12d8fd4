# Coquille-RTR

Coquille-RTR is one router plane of the pod chip: a fault-tolerant 7-port router for
a 16 x 16 x 16 torus, with six torus links and a local port, each moving one 128-bit
flit per cycle in each direction at 1.0 GHz. Packets use three virtual channels (two
dateline classes and an escape channel with negative-first routing), every input
port keeps its own copy of the 4,096-entry route table, a fault-map unit floods link
failures and rewrites the tables, and stranded packets are drained into a
re-inject store. The block is implemented flat in ASAP7 at the slow corner (SS,
0.63 V, 100 C) with 22 SRAM macros.

![placed layout](runs/img/r08_place.png)

The picture is the placed database of run r08: macro columns at the west and east
edges (regfiles outside, route tables inside), macro rows along the north and south
edges, the re-inject store on the south edge east of the centre, and the crossbar and
allocators in the free centre.

## Targets and results

The RTL is frozen at commit 84f768e (83,183 cells after synthesis). Figures come from
that RTL (runs r08 and the sign-off runs named below) unless the row says otherwise.
**The block is not signed off.** Its routed layout still has 12,458 router violations
(the detailed router was stopped after two iterations), and timing repair after the clock
tree has not run on it, so hold is missed.

| target | limit | measured | run |
|---|---|---|---|
| router clock, slow corner | 1.0 ns | sign-off: -244.4 ps routed (3,717 endpoints); the flow's own extraction read +76.7 ps; -45.8 ps placed (ideal clocks) | r08 |
| hold, every corner | no violation | sign-off: -116.1 ps at SS, -112.8 ps at FF, without hold repair | r08 |
| routing | no violation | 12,458 router violations after two iterations of the detailed router; sign-off's trace finds 643 shorts | r08 |
| slew and capacitance | Liberty's limits | 3,054 pins over the slew limit at SS (the clock gates' test enables worst), 2 over capacitance | r08 |
| head-flit latency | 8 cycles or less | 7 cycles | bench `test=workload` |
| throughput, every port | 100% | 100% | bench `test=workload` |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches, no exclusion | sign-off on r08's tree database |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off on r08's tree database |
| cells | about 50,000 (sign-off ceiling 100,000) | 83,183 after synthesis | r08 |
| outline | 3:2, 46% starting utilization | core 250.61 x 167.40 um, die 252.77 x 169.56 um (42,860 um2) | r08 |
| clock insertion, skew | 350 ps, 80 ps | 285.8 to 382.5 ps (spread 96.7 ps) slow, spread 83.5 ps fast; missed | r08, `make clock-tree` |
| port registers against the mean | sign-off's clocks check | -6.5 to +44.5 ps at the slow corner | r08, `make clock-tree` |
| SLVT share | 35% of cells at most | 15.1% of 83,161 cells after synthesis, 12.2% of 87,307 in the tree database | r08, `make vt-mix` |
| scan chains | 16, every scan flop | 16 chains, 11,450 flops, shift simulation passes | r08, `make scan-shift` |
| static IR drop | 3% per rail | VDD 1.66%, VSS 1.23% (the flow's own estimate, placed) | r05 |

## What is closed and what is open

Closed:

- The specification, interface, design review table and ECO document are in `doc/`.
- The full RTL passes all twelve runs of its self-checking testbench, covers 99.8%
  of lines and 98.9% of branches, and catches 29 of 30 and 19 of 20 mutants. Gate
  simulation of the synthesized and tree netlists passes (24 of 24), as do the
  netlist's equivalence with the synthesized one and with the RTL, structure and
  clock-domain crossings (sign-off runs on r08's tree database).
- The Murphi link and pipeline models pass (`make model`, outside CI).
- Placed timing of the trial netlist is within 5% of the period at the slow corner
  (-39 ps in r07, -46 ps in r08).
- Both ECO patches are written with their bench tests and synthesized against the
  base (run e01).
- The project's own scripts: four-state reset simulation in Icarus, Vt mix, clock
  insertion and spread, scan shift simulation through every chain, and the
  floorplan and scan check; each refuses a broken case (`make own-signoff`).
- RTL freeze is declared at commit 84f768e.

Open, each with its figure in `signoff/pending`:

- Timing repair after the clock tree. With the port budgets on a reference pin,
  OpenSTA re-timed the whole design after each repair move; the flow now repairs in a
  session of its own with the port paths left to sign-off, which a probe showed at
  about 20 moves a minute, but no run has completed it yet. The routed design has no
  hold buffers and misses hold by up to 69 ps.
- Routing: global routing leaves about 190 overflows around the re-inject store,
  which blocks M2 and M4 in the middle of the east-west traffic, and the detailed
  router was stopped after two iterations with 12,458 violations, so that the GDS and
  sign-off could run on the layout.
- The clock tree misses the 350 ps insertion and 80 ps spread limits in r08, which a
  tree-only trial with the same settings had met.
- Cells: 83,183 against the plan's estimate of about 50,000 (the ceiling of sign-off
  is 100,000).
- The database ECO scripts and the ECO sign-off configuration are not written.
- Known weaknesses found by the bench: the re-inject store carries a packet's phase
  in head bit 31, which the interface does not reserve; after one displaced lookup, a
  continuous single-flit stream on one VC can keep repeating lookups; which port's
  TRUNC_COUNT counts a cut of a re-injected packet is not settled, and the bench
  accepts either; a positive-phase escape packet that needs a negative hop is
  dropped.
- The first ECO patch keeps two flops per output and can delay the first escape grant
  by up to two regular grants; the pod architects have not approved the change.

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
| `make synth` ... `make route`, `make finish` | the flow stage by stage in `build/flow`, then the GDS |
| `make signoff` | every stage to GDS, `signoff run` on it, then `make own-signoff` |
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
