# Coquille-RTR

Coquille-RTR is one router plane of the pod chip: a fault-tolerant 7-port router for
a 16 x 16 x 16 torus, with six torus links and a local port, each moving one 128-bit
flit per cycle in each direction at 1.0 GHz. Packets use three virtual channels (two
dateline classes and an escape channel with negative-first routing), every input
port keeps its own copy of the 4,096-entry route table, a fault-map unit floods link
failures and rewrites the tables, and stranded packets are drained into a
re-inject store. The block is implemented flat in ASAP7 at the slow corner (SS,
0.63 V, 100 C) with 22 SRAM macros.

![placed layout](runs/img/r05_place.png)

The picture is the placed database of run r05: macro columns at the west and east
edges (regfiles outside, route tables inside), macro rows along the north and south
edges, and the crossbar and allocators in the free centre.

## Targets and results

Figures come from the RTL of commit 42d4ef0 (runs r04 and r05; the bench is that of
the latest commit) unless the run named says otherwise. The block is not signed off: it has
been built through placement only, and its placed timing misses the period.

| target | limit | measured | run |
|---|---|---|---|
| router clock, slow corner | 1.0 ns | -72 ps after placement and timing repair (TNS -10.4 ns); fast corner +176 ps | r05 |
| head-flit latency | 8 cycles or less | 7 cycles | bench `test=workload` |
| throughput, every port | 100% | 100% | bench `test=workload` |
| cells | about 50,000 | 81,706 after synthesis (74,380 without buffers) | r04 |
| outline | 3:2, 46% starting utilization | core 250.29 x 166.86 um at 46.0% | r04 |
| static IR drop | 3% per rail | VDD 1.66%, VSS 1.23% (the flow's own estimate at typical with default activity, placed) | r05 |
| clock insertion and skew | 350 ps, 80 ps | not built yet | |
| SLVT share | 35% of cells at most | 14.2% after synthesis | r04 |
| hold, both corners | no violation | not judged before the clock tree | |

## What is closed and what is open

Closed:

- The specification, interface and design review table are in `doc/`.
- The full RTL passes all twelve runs of its self-checking testbench
  (`signoff run --only lock,design,bench`), and the bench catches 28 of 30 mutants
  in the general draw and 19 of 20 in control logic (`signoff run --only mutants`
  on the bench of the latest commit; the bars are 85% and 70%).
- The Murphi link and pipeline models pass (`make model`, outside CI).
- The trial netlist is placed on the designed floorplan at both corners, with scan
  flops, 16 chains and clock gates in.

Open:

- Placed timing at the slow corner: -72 ps after repair in r05, against the aim of
  -50 ps. The worst paths run from the fault map's rewrite flag into the VC
  allocator's ownership flops and target clock-gate enables.
- Cells: 81,706 against the plan's estimate of about 50,000.
- Known weaknesses found by the bench: the re-inject store carries a packet's phase
  in head bit 31, which the interface does not reserve, so that bit is cleared on
  re-injection; after one displaced lookup, a continuous single-flit stream on one
  VC can keep repeating lookups for as long as it lasts; which TRUNC_COUNT counts a
  cut of a re-injected packet is not settled.
- The two ECO patches have not been written or synthesized against the base.
- The own scripts of the sign-off stage (scan shift simulation, four-state
  simulation in Icarus, insertion and skew, Vt mix, outline) are not written; the
  input port's `assign` of a structure literal does not elaborate in Icarus 13 yet.
- Clock tree, routing, GDS and the whole sign-off run have not been done.

## Using the repository

The project needs the machine's tools as installed: the `signoff` command (the
project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, and the
Debian package `rumur` for the protocol models. CI installs the rest.

| command | what it does |
|---|---|
| `make test` | everything CI runs: lock, design and bench sign-off, mutants, the flow through global placement, the early sign-off run and the floorplan check (with its failing case) |
| `make bench` | `signoff run signoff/coquille_rtr.toml --only lock,design,bench` |
| `make model` | the Murphi models (about two minutes) |
| `make synth`, `make place` | synthesis and the flow through detailed placement, in `build/flow` |

`build/` may be a link to a folder under `/var/cache`. Every stage is rebuilt when
the content of its inputs changes.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/specification.rst`: how the router works, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, flit formats, link bring-up, register map and resets
- `doc/design_review.rst`: the plan review table and the tests that cover it
- `runs/runs.rst`: the table of runs and a record of each
