# Coquille-RTR

Coquille-RTR is one router plane of the pod chip: a fault-tolerant 7-port router for
a 16 x 16 x 16 torus, with six torus links and a local port, each moving one 128-bit
flit per cycle in each direction at 1.0 GHz. Packets use three virtual channels (two
dateline classes and an escape channel with negative-first routing), every input
port keeps its own copy of the 4,096-entry route table, a fault-map unit floods link
failures and rewrites the tables, and stranded packets are drained into a
re-inject store. The block is implemented flat in ASAP7 at the slow corner (SS,
0.63 V, 100 C) with 22 SRAM macros, in a die of 252.77 x 169.56 um.

<img src="runs/img/r28_eco.png" width="420" alt="routed layout of the base revision, run r28">

The released base's routed and filled layout (run r28): regfile and route-table columns
at the west and east edges, macro rows along the north and south edges, the re-inject
store on the south edge east of the centre, and the crossbar with its centre register
and the allocators in the centre.

## State of the head

The head carries revision 1.1: release 1.0's RTL with seven function repairs (F1 to F6
and F9 in *Design review*), ECO 1's patch repaired (F7) and the SRAM check derate in the
constraints (F8). Each repair has a bench phase that fails on the design before it and
passes on the head. The interface and the specification say what the head does (the
buffer split is 23, 23 and 18 slots, and firmware adds fault-list entries through
FAULT_ADD).

- **Base revision**: the one signed-off layout of the head's RTL and constraints is run
  r30 (commit 4dfd527, whose RTL and constraints the head keeps; its flow is older):
  **SIGNOFF OPEN**, 25 checks passed; open: slack, clocks and electrical. It reads worse
  than release 1.0 on setup, the clocks and slew (the table below). The head's flow lays
  the block out with hold sessions that leave the paths between registers to a session
  that sees the slow corner, an ECO round whose sessions clear the access points of the
  cells they resize, and an ECO session that routes again the nets under markers that
  the round's route leaves. No layout made by the head's flow is signed off yet: run r32
  reached the round's route with it (-251.4 ps at SS after the final stage in the flow's
  own timing, not sign-off's), and that route was stopped without converging.
- **ECO revision**: not built on a layout of revision 1.1. Both patches and both
  database steps follow the head, and the steps pass their checks against the patched
  RTL and their counts as trials on r30's layouts (runs e08 and e09). The ECO revision
  that has been signed off, run e07, is release 1.0's.
- Bench, mutation and coverage figures come from the CI rehearsals of commits 60483e5
  and a98b89d (`.ci/run` on a fresh clone with an empty `HOME`: 11 passed, 0 failed, 19
  min 16 s and 19 min 53 s, the same figures), whose RTL, bench, constraints and checks
  are the head's.

## Targets and results

Figures are sign-off's own unless the row says otherwise. Revision 1.1's base is run
r30 (the head's RTL and constraints, commit 4dfd527's flow); release 1.0's base is run
r28 (flow of commit ff3797f, RTL 51adf31), which run r29 repeated at commit 9492bde, and
its ECO revision is run e07 (commits 9492bde and 7d291f4, on r29's layout). A miss is in
bold.

| target | limit | revision 1.1 base (r30) | release 1.0 base (r28, r29) | release 1.0 ECO revision (e07) |
|---|---|---|---|---|
| setup, router clock | 1.0 ns at SS, every corner | **-334.2 ps at SS** (1,994 endpoints, TNS -233.7 ns), **-32.1 ps at TT** (9) | **-273.8 ps at SS** (1,690, TNS -182.8 ns), **-12.3 ps at TT** (4) | **-879.1 ps at SS** (1,772), **-426.1 ps at TT**, **-192.3 ps at FF**; **shift -23.8 ps** |
| hold | every corner | **-3.9 ps at FF** (28 endpoints); SS and TT pass | **-7.0 ps at FF** (4); SS and TT pass | **-38.3 ps at FF** (10), **-25.1 ps at SS** (1), **-32.8 ps at TT** (2) |
| slew, capacitance | Liberty's limits | **24 slew pins at SS** (worst 0.446 ns), **22 at TT**, **17 at FF**; none over capacitance | **8 at SS** (worst 0.381 ns), **3 at TT**, **2 at FF**; none over capacitance | **117 at SS** (worst 0.772 ns), **76 at TT**, **50 at FF**; **1 over capacitance at SS**, **2 at FF** |
| port registers from the mean | 50 ps | **67.6 ps at SS** (30 of 1,977 over), **62.6 at TT**, **60.8 at FF** | **58.5 ps at SS** (8 over), **57.0 at TT**, **56.0 at FF** | **63.1 ps at SS**, **60.6 at TT**, **59.3 at FF** |
| clock-pin slew at TT | 60 ps | **78.2 ps on 9 pins** | **75.9 ps on 3 pins** | **75.5 ps on 3 pins** |
| insertion, spread (own script) | 350 ps, 80 ps | **264.1 to 372.2 ps at SS, spread 108.0 ps** (88 sinks over 350 ps) | **282.5 to 388.6 ps, spread 106.1 ps** | **282.8 to 388.5 ps, spread 105.7 ps** |
| routing | no violation | passes; route 0 markers after 32 iterations (2 h 20 min), the ECO round's route 0 after 30 (2 h 14 min, 46.4 GB) | passes; 0 after 20 iterations (1 h 29 min), the round's 0 after 15 (1 h 31 min) | passes; 0 after 17 iterations (2 h 02 min, 45.0 GB) |
| DRC, LVS | the kit's deck, clean | pass | pass | pass |
| equivalence | netlist against RTL | passes | passes | passes, against the patched RTL |
| static drop | 3% a rail, fed at the top's bumps | passes (r30's record gives no figure) | 2.23% VDD, 1.97% VSS | 2.23% VDD, 1.97% VSS |
| gate-level simulation | every run | 24 of 24 | passes | passes |
| frozen base | macros, pins, outline, tree kept | not applicable | not applicable | passes (234 cells added, 37 base cells turned, none moved) |
| ECO size | 150 cells added and 1% moved, each ECO | not built | | ECO 1: 150 added (6 hold buffers), 34 turned, 0 moved; ECO 2: 84 (2), 3, 0; sizing: 140 sized, 43 moved |
| scan | 16 chains, every scan flop, shift passes | 16 chains, 12,619 flops (longest 834), passes | 16 chains, 12,396 flops (longest 820), passes | 16 chains, 12,419 flops, passes |
| head-flit latency, throughput | 8 cycles or less, 100% each port | 8 cycles, 100% (bench `test=workload`, CI rehearsals of 60483e5 and a98b89d) | 8 cycles, 100% | the patched bench passes (16 of 16) |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.3% lines, 98.1% branches; 29 of 30, 19 of 20 (CI rehearsals of 60483e5 and a98b89d) | 99.8%, 98.9%; 29 of 30, 19 of 20 | passes |
| cells | about 50,000 (ceiling 150,000) | **85,593 after synthesis**, 118,217 routed (`make vt-mix`) | **85,668 after synthesis**, 114,979 routed | +234 |
| die area | 42,861 um2 at most | 42,860 um2 (252.77 x 169.56 um) | the same | the base's |
| starting utilization (`make check-floorplan`) | 46%, within one point | **47.2%** (globally placed) | 46.8% (r14) | the base's |
| SLVT share | 35% of cells at most | 18.3% of 118,217 cells (`make vt-mix`) | 19.9% | 20.0% of 115,213 cells |
| power | recorded | 247.6 mW at TT (an estimate) | 250.2 mW at TT (205.2 mW in the SRAMs) | 250.1 mW at TT |

Release 1.0 is commit 14a4653: the frozen RTL (commit 51adf31), the flow that built its
base, the two ECO patches with their database scripts, both sign-off configurations and
the hand-off target. Neither of its revisions is signed off: the base read `SIGNOFF
OPEN` (25 passed; slack, clocks and electrical open) and the ECO revision `SIGNOFF OPEN`
(26 passed; the same three open); under the release bars (`signoff run --release`) both
read `SIGNOFF FAIL` on those items. Release 1.0's hand-off ran on r28's, r29's and e07's
layouts.

## What is closed and what is open

Closed on the head:

- The specification, interface, design review table (with the wire stage's findings W1
  to W5, the bench's T1 and the faults F1 to F9 found after release 1.0), the ECO
  document and the integration notes, in `doc/`.
- Revision 1.1's RTL passes its self-checking bench (16 of 16 items, twelve runs), with
  the head-flit latency at exactly 8 cycles and 100% throughput on every port, covers
  99.3% of lines and 98.1% of branches, and catches 29 of 30 and 19 of 20 mutants
  (CI rehearsals of commits b6eb309, dabf81b, 11fff6b, 60483e5 and a98b89d). The router reset run ends
  with four resets while stranded packets are drained, which catches a lost reset of an
  input VC's draining flag (a packet then leaves twice). The two survivors are release 1.0's (the
  re-inject RAM's clock inverted, its gate enable stuck at 1), argued in the design
  review. Each repair F1 to F9 has a bench phase that fails on the design before it and
  passes on the head (*Design review*, Found after the release). The flood run passes
  with seeds 1 to 8 since its paired link-down phase draws each link once (it failed at
  seeds 4 and 5). The Murphi link and pipeline models passed on release 1.0 (`make
  model`, outside CI) and were not run on revision 1.1.
- `make sram-checks`: the constraints give the SRAM macros 55 ps of setup and hold where
  their Liberty gives 50, and the check refuses the constraints without that derate.
- `make check-floorplan` holds the placed design to the specification's 46% starting
  utilization within one point, and the flow's settings to it; a miss stands open only
  where `signoff/pending` names it under `check-floorplan:ITEM`, and a row whose item
  does not miss fails the check (`make check-floorplan-bad` refuses both a broken
  floorplan and such a row).
- The ECO patches apply to the head's RTL and bench without offsets. ECO 1's patched
  bench passes 16 of 16 at commit c4be5f4's patch, ECO 2's at commit 4d32249; each
  refuses the RTL without its patch (`make eco-refuse-*`; ECO 1's at commit c4be5f4).
  Both database steps pass their checks against the patched RTL and their counts on
  r30's `grthold` and routed layouts (runs e08 and e09).
- The ECO round's sessions clear the access points of every cell whose master they
  change, and the reslew session refuses a layout that still has pins with an access
  point on a layer where the pin has no shape (`make eco-access` and its failing case,
  in CI). The ECO session routes again, alone among held wires, the nets under markers
  that the round's route leaves, and checks the spliced wires for shorts; it was tried
  on the small block of `tests/access`, not yet on the block.

Closed on release 1.0's layouts (RTL of commit 51adf31):

- Flow: the wire estimate before global routing (run r12: placement and global routing
  within 13%), the wire stage, hold on the global route's wires (`make grthold`), the
  final stage's threshold-voltage swap, and the routed ECO round with its slew, hold and
  reslew sessions, which converges in the chain to GDS (r27, r28). DRC, LVS, routing,
  equivalence and the drop from the top's bumps pass on r28's layout.
- The ECO revision's scripts, checks and counts (each refuses its broken case), its
  sign-off configuration, and two routed and signed-off builds (runs e06 and e07); in
  e07 the frozen check, equivalence with the patched RTL, DRC, LVS, routing, the drop
  and the scan shift through all 16 chains pass.
- `make handoff` writes every view for the top level (GDS, LEF abstract, netlists with
  and without supply pins, one SPEF a corner, one Liberty view a corner each from a
  session of its own and an SDC without a driving cell, standalone SDC of both modes,
  pin order, sign-off reports) and refuses its broken cases. It ran on r28's and r29's
  base layouts and on e07's ECO revision, whose LEF abstract and pin order equal the
  base's.
  The Liberty views carry `VDD` and `VSS` as input pins with no capacitance and no arc,
  and a clock-to-output arc holds the late arrival only (see *Coquille-RTR
  integration*).
- The project's own scripts, each with a broken case that it refuses: four-state reset,
  Vt mix, clock insertion and spread, scan shift through every chain, the floorplan
  and scan check (`make own-signoff`: 9 of 10 pass on r28, r29 and r30; the clock-tree script fails).
- Open on release 1.0, each as in the table: setup, hold, electrical and clocks of both
  revisions; their causes and attempts are in the run records (r13 to r29, e06, e07)
  and in *Coquille-RTR integration*.

Open on the head, each miss with its figure in `signoff/pending`:

- **Layout of the head's flow and `make signoff` end to end**: no layout made by the
  head's flow is signed off, and `make signoff` has not reached its verdicts on the head.
  The ECO round's route of such a layout (run r32) kept 2 markers from its 33rd iteration
  to its 53rd and was stopped without a layout; the round's route now stops at its 35th
  iteration and the ECO session routes the nets under any remaining marker again. The
  round, GDS, sign-off, own scripts, hand-off and release bars, and the ECO revision
  built on the layout, have not run.
- **Base, setup** (r30: -334.2 ps at SS, -32.1 ps at TT; release 1.0's -273.8 and -12.3
  ps): under both lies the read of each output port's credits by the switch and VC
  allocation, 24 cells and 699 ps of logic without wires (run r20; three attempts
  recorded in r14 and r20). r30's worst path also carries 194 ps of hold buffers that a
  hold session working at the fast corner alone put on paths failing setup at SS; the
  head's flow leaves the paths between registers to a session that sees the slow corner
  (r32 reads -251.4 ps after its final stage in the flow's timing), not yet signed off.
- **Base, hold** (r30: -3.9 ps at FF on 28 endpoints, the worst `xn_in_flit[122]` into
  `g_port[1].u_input_port.in_flit_q[122]`; release 1.0: -7.0 ps on 4).
- **Base, electrical** (r30: 24 slew pins at SS, 22 at TT, 17 at FF; release 1.0: 8, 3,
  2): not traced on r30.
- **Base, clocks** (r30: port registers up to 67.6 ps from the mean, 9 clock pins at
  78.2 ps of slew at TT, a spread of 108.0 ps; release 1.0: 58.5 ps, 3 pins at 75.9 ps,
  106.1 ps). The tree is trimmed on a placement estimate that reads long branches at
  about half their routed delay; three attempts are recorded (r13, r18, r22).
- **Starting utilization**: 47.2% against 46% (r30). The outline stays as frozen (the
  die-area goal).
- **ECO revision of revision 1.1**: not built; its rows in `signoff/pending` carry e07's
  figures (release 1.0's revision, whose setup, slew and capacitance misses lie on ECO
  1's new nets, which its 150-cell limit leaves unbuffered). On r30's routed layout ECO 1
  takes all 150 cells with 7 hold buffers, and seven changed flop inputs keep 10.0 to
  19.8 ps of hold on the step's estimate, short of its 20 ps margin (run e09).
- **Fresh-clone build in one run**: release 1.0's fresh clone (run r29) gave r28's
  figures at every stage but took two sessions on one build folder; the chain to GDS
  holds two full detailed routes (2 to 3 h each on 12 threads for revision 1.1), so
  `make signoff` does not fit in one eight-hour session.
- Cells: 85,593 after synthesis (r30) against the specification's estimate of about
  50,000.
- The first ECO loses a cycle at an output where a contest ends because the class on
  turn has no request left (*Coquille-RTR ECO revisions*).

## Using the repository

The project needs the machine's tools as installed: the `signoff` command (the
project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout, and the Debian package `rumur` for the protocol models. CI
installs the rest.

| command | what it does |
|---|---|
| `make test` | everything CI runs: lock, design and bench sign-off, mutants, coverage, the SRAM check derate (with its failing case), the ECO sessions' access-point repair on a small routed block (with its failing case), the flow through global placement, the early sign-off run and the floorplan check (with its failing case) |
| `make bench` | `signoff run signoff/coquille_rtr.toml --only lock,design,bench` |
| `make model` | the Murphi models (about two minutes) |
| `make synth` ... `make route`, `make final`, `make eco`, `make finish` | the flow stage by stage in `build/flow` (tree, cts, hold, grt, grthold, route, final and the ECO round after placement), then the GDS from the ECO round's layout |
| `make eco` | the routed ECO round: slew at SS (scan flops sized up, then the resizer), hold at FF (the paths between registers with both corners loaded, so that the slow corner's setup keeps the buffers off its paths, then the port paths at the fast corner alone), slew at SS of the nets that the hold sessions changed (on their global route), the whole block routed again on the kept guides, the nets under any marker that this route leaves routed again alone, fill (in the chain to GDS) |
| `make eco-access`, `make eco-access-bad` | a small block of sixteen scan flops, routed by OpenROAD-flow-scripts on ASAP7 (about a minute), whose flops are resized and moved as in the ECO round: the sessions' repair must leave no access point on a layer where its pin has no shape, and without it the global-route estimate must stop |
| `make eco-patches` | each ECO patch's bench and trial synthesis against the base netlist |
| `make signoff` | both revisions: every stage to GDS, `signoff run` on it and `make own-signoff`, then `make eco-signoff` on the ECO revision built on that layout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-signoff` | the project's own scripts and their broken cases on the routed design |
| `make eco-bench-eco1_alternate`, `make eco-bench-eco2_trunc_flag` | the bench of an ECO patch on a patched copy |
| `make eco-revision` | both ECOs as scripts on the routed base database (*Coquille-RTR ECO revisions*) |
| `make handoff` | the views for the top level from a routed database (*Coquille-RTR integration*) |
| `make feed-points`, `make grid-drop` | the top level's bump feed points and the static drop from them |

`build/` may be a link to a folder under `/var/cache`. Every stage is rebuilt when
the content of its inputs changes, not their dates. The chain to GDS holds two full
detailed routes, the route stage's and the ECO round's, each needing the 48 GB machine
alone (peak 43 to 47 GB on 12 threads). On 12 threads revision 1.1 took 4 h 19 min from
an empty folder to the ECO round's hold sessions (r32), and the round's route 2 h 14 min
in r30 (0 markers after 30 iterations), while r32's kept 2 markers from its 33rd
iteration (3 h 30 min) to its 53rd and was stopped after 5 h 42 min; that route now stops
at its 35th iteration (`ECO_ROUTE_END_ITERATION`) and the ECO session routes again the
nets under the markers left. Release 1.0 reached its GDS in 4 h 50 min (r28). A whole
sign-off takes about 21 minutes at `-j 12` (33 at `-j 8`), the own scripts 14 to 30, and
`make signoff` then builds the ECO revision (its steps about 10 minutes, the sizing step
about 25, a full route of 1 h 36 min in e06 and 2 h 02 min in e07) and signs it off in
about 20 minutes more: more than one eight-hour session in all. A build resumes from the
stages that its folder holds. Runs repeat exactly at a fixed thread count (r27, r28 and
r29 gave the same figures on 12 threads, r32 repeated r31), so pin `NUM_CORES`. A run of
sign-off on another flow folder takes `-D flow=FOLDER`.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Documents

| document | file | contents |
|---|---|---|
| *Coquille-RTR specification* | `doc/specification.rst` | how the router works, its floorplan, clocking and budgets |
| *Coquille-RTR interface* | `doc/interface.rst` | ports, flit formats, link bring-up, register map and resets |
| *Design review* | `doc/design_review.rst` | the review table of the design and the tests that cover it |
| *Coquille-RTR ECO revisions* | `doc/eco.rst` | the two ECO revisions |
| *Coquille-RTR integration* | `doc/integration.rst` | what the top level needs beside the hand-off views |
| *Runs* | `runs/runs.rst` | the table of runs and a record of each |
