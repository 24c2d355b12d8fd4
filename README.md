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
constraints (F8). Each was found by a directed test after the release, and each has a
test that fails on release 1.0 (or, for F7, on ECO 1's previous patch) and passes on
the head. The interface and the specification say what the head does (the buffer split
is 23, 23 and 18 slots, and firmware adds fault-list entries through FAULT_ADD).
**No layout of the head is signed off yet**, so the layout figures in the table below
are release 1.0's, built from its RTL, and none of them stands for the head. The head's
bench, mutation and coverage figures come from the CI rehearsal of commit 11fff6b
(`.ci/run` on a fresh clone with an empty `HOME`: 11 passed, 0 failed, 19 min 28 s; run
r32's record), whose RTL, bench, constraints and checks are the head's.

- **Base revision of the head**: run r30 (commit 4dfd527's RTL, constraints and flow, 12
  threads) was laid out to GDS and signed off (`signoff run --record`, its figures in
  `runs/signoff.csv`): **SIGNOFF OPEN**, 25 checks pass (DRC, LVS, routing, IR,
  equivalence, gate-level simulation 24 of 24, bench 16 of 16, coverage, mutants among
  them); open: slack (setup -334.2 ps at SS on 1,994 endpoints and -32.1 ps at TT, hold
  -3.9 ps at FF on 28), clocks (port registers up to 67.6 ps from the mean, 9 clock pins
  at 78.2 ps of slew at TT) and electrical (24 slew pins at SS). That is 60.4 ps worse
  at SS than release 1.0's -273.8 ps. Timed without wires, revision 1.1's synthesized
  netlist is no slower than release 1.0's on the VC allocator (234.4 against 220.1 ps of
  slack); the worst path after the final stage carries 194 ps of hold buffers that a
  hold session working at the fast corner alone placed on paths that fail setup at SS
  (`runs/r30_revision_1_1_base.rst`). The hold sessions now leave the paths between
  registers to a session with both corners loaded (commit dabf81b), and run r31 lays
  the base out again with that flow; r30's layout is not the one revision 1.1 will be
  signed off on.
- **Run r31** (commit dabf81b, r30's stages up to the global route kept): `grthold`'s fast
  session put 427 buffers on port paths where r30's put 730 on every path; 0 router
  markers (2 h 0 min, 44.2 GB); slow setup -279.7 ps on the route stage's extraction and
  -251.4 ps after the final stage (flow's own timing; r30 -489.1 and -336.7, release
  1.0's r28 -314.7 and -265.4), the worst path now the VC allocator's own loop with no
  hold buffer on it. Its ECO round stopped in the reslew session
  (`runs/r31_hold_sessions_port_paths.rst`), and its build folder is gone.
- **Run r32** repeats r31 from an empty folder (b2cf055's flow, 12 threads, 4 h 19 min
  to the round's hold sessions; each stage's figures that its record compares equal
  r31's) and finds why the reslew session stopped: the slew session sizes scan flops from SDFHx1 to SDFHx2, whose D and
  SI pins have no M2 shape, and 32 of their pins kept the M2 access points chosen on
  the x1 master; the global router's estimate throws `map::at` where a net's guides miss
  such a point (2 pins). Commit 11fff6b clears the access points of every resized cell
  in the round's sessions, and the reslew session refuses a layout that still has such
  pins; `make eco-access` and its failing case keep this in CI on a small routed block.
  With it the reslew session passes on r32's layout (13 drivers sized, 6 buffers); the
  round's route, the GDS and r32's sign-off have not run yet
  (`runs/r32_reslew_access_points.rst`).
- **Starting utilization**: revision 1.1's cells and macros take 47.2% of the frozen
  core (r30, globally placed), against the specification's 46% within one point: a
  miss, listed under `check-floorplan:starting_utilization` in `signoff/pending`.
- **ECO revision of the head**: both patches and both database scripts follow the head.
  ECO 1 starts a contest only where both classes bid at an output in one cycle (an
  escape bid that loses to a regular grant), with two mask flops and 16 gates an output
  (F7); ECO 2 keeps three cut bits a port. ECO 1's patched bench passes 16 of 16,
  including back-to-back packets of the two classes on one link (144 rounds, every flit
  in 8 cycles), and fails that phase on the previous patch; it refuses the RTL without
  the patch. Run e08 ran both steps as a trial on r30's globally routed layout
  (`grthold`): the checks against the patched RTL pass, ECO 1 adds 148 cells (5 hold
  buffers) and ECO 2 72. No ECO step has run on a routed layout of the head, and the ECO
  revision is not built.

## Release 1.0

Release 1.0 is commit 14a4653: the frozen RTL (commit 51adf31), the flow that builds
the base revision from it, the two ECO patches with the scripts that make them on the
base's routed database, both sign-off configurations, the hand-off target and the
documents of that commit. **Neither of its revisions is signed off.**

- **Base revision**: `SIGNOFF OPEN` (25 checks passed; slack, clocks and electrical
  open, each row in `signoff/pending`). Its layout figures come from run r28, a build of
  the flow of commit ff3797f from an empty build folder on 12 threads, which run r29, a
  fresh clone of commit 136c9d7 on a replaced machine, repeated stage by stage, then
  signed off at commit 9492bde with the same verdict and figures (own scripts: 9 passed,
  clock-tree failed). The release bars (`signoff run --release`, run r29's folder at
  commit 9492bde): `SIGNOFF FAIL` (26 passed; slack, clocks, electrical failed, the
  pending items, which the release bars do not accept).
- **ECO revision**: `SIGNOFF OPEN` (26 passed; slack, clocks and electrical open, each
  row in `signoff/pending` under `coquille_rtr_eco`), run e07 on r29's layout with the
  steps of commit 9492bde and the sizing step of commit 7d291f4 (its first build, run
  e06 at commit 2e09c76, was `SIGNOFF FAIL`, its frozen check failing as well). The release bars (run e07's folder, commit 7d291f4):
  `SIGNOFF FAIL` (27 passed; slack, clocks, electrical failed, the pending items). Its
  hand-off ran on e07's layout.

## Targets and results of release 1.0

These are release 1.0's layouts, built from the RTL of commit 51adf31, not the head's.
Each figure names its run; the base's come from run r28 (flow of commit ff3797f, RTL
51adf31), which run r29 repeated at commit 9492bde, and the ECO revision's from run e07
(commits 9492bde and 7d291f4, on r29's layout), both sign-off's own
figures unless the row says otherwise. The bench figures come from the CI rehearsal of
commit 7ba3a22 (`.ci/run` on a fresh clone with an empty `HOME`, 7 passed, 16 min 10 s),
which gave those of commit 93c8e93's rehearsal.

| target | limit | base (r28, r29) | ECO revision (e07) |
|---|---|---|---|
| setup, router clock | 1.0 ns at SS, every corner | -273.8 ps at SS (1,690 endpoints, TNS -182.8 ns), -12.3 ps at TT (4) | -879.1 ps at SS (1,772, TNS -1,048 ns), -426.1 ps at TT, -192.3 ps at FF; shift -23.8 ps (e06: -1,242.5 ps at SS) |
| hold | every corner | -7.0 ps at FF (4 endpoints); SS and TT pass | -38.3 ps at FF (10), -25.1 ps at SS (1), -32.8 ps at TT (2) (e06: -54.0 ps at FF) |
| slew, capacitance | Liberty's limits | 8 slew pins at SS (worst 0.381 ns), 3 at TT, 2 at FF; none over capacitance | 117 slew pins at SS (worst 0.772 ns), 76 at TT, 50 at FF; 1 over capacitance at SS (63.0 fF), 2 at FF (e06: 101 at SS, worst 0.973 ns) |
| port registers from the mean | 50 ps | 58.5 ps at SS (8 of 1,977 over), 57.0 at TT, 56.0 at FF | 63.1 ps at SS (the same 8 over), 60.6 at TT, 59.3 at FF |
| clock-pin slew at TT | 60 ps | 75.9 ps on 3 pins | 75.5 ps on the same 3 |
| insertion, spread (own script) | 350 ps, 80 ps | 282.5 to 388.6 ps at SS, spread 106.1 ps | 282.8 to 388.5 ps at SS, spread 105.7 ps (`make clock-tree` on e07's layout and its hand-off extraction) |
| routing | no violation | passes; 0 router markers after 20 iterations (1 h 29 min), the ECO round's route 0 after 15 (1 h 31 min, 46.4 GB) | passes; 0 after 17 iterations (2 h 02 min, 45.0 GB, on r29's slower machine) |
| DRC, LVS | the kit's deck, clean | pass | pass |
| equivalence | netlist against RTL | passes | passes, against the patched RTL |
| static drop | 3% a rail, fed at the top's bumps | 2.23% VDD, 1.97% VSS | 2.23% VDD, 1.97% VSS |
| frozen base | macros, pins, outline, tree kept | not applicable | passes (234 cells added, 37 base cells turned, none moved) |
| ECO size | 150 cells added and 1% moved, each ECO | | ECO 1: 150 added (6 hold buffers), 34 turned, 0 moved; ECO 2: 84 (2), 3, 0; sizing: 140 sized, 43 moved |
| scan | 16 chains, every scan flop, shift passes | 16 chains, 12,396 flops (longest 820), passes (`make scan-shift`) | 16 chains, 12,419 flops, passes |
| head-flit latency, throughput | 8 cycles or less, 100% each port | 8 cycles, 100% (bench `test=workload`, CI rehearsal) | the patched bench passes (e07, 16 of 16) |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.8% lines, 98.9% branches; 29 of 30, 19 of 20 (CI rehearsal) | passes (e07) |
| cells | about 50,000 (ceiling 150,000) | 85,668 after synthesis, 114,979 routed (without taps, fill, macros) | +234 |
| die area | 42,861 um2 at most | 42,860 um2 (252.77 x 169.56 um) | the base's |
| starting utilization (`make check-floorplan`) | 46%, within one point | 46.8% (r14); **revision 1.1: 47.2% (r30), a miss, open in `signoff/pending`** | the base's |
| SLVT share | 35% of cells at most | 19.9% (`make vt-mix`) | 20.0% of 115,213 cells (`scripts/vt_mix.py` on e07's layout) |
| power | recorded | 250.2 mW at TT (205.2 mW in the SRAMs, an estimate) | 250.1 mW at TT (an estimate, as the base) |

## What is closed and what is open

Closed on the head:

- The specification, interface, design review table (with the wire stage's findings W1
  to W5, the bench's T1 and the faults F1 to F9 found after release 1.0), the ECO
  document and the integration notes, in `doc/`.
- Revision 1.1's RTL passes its self-checking bench (16 of 16 items, twelve runs), with
  the head-flit latency at exactly 8 cycles and 100% throughput on every port, covers
  99.3% of lines and 98.1% of branches, and catches 29 of 30 and 19 of 20 mutants
  (CI rehearsals of commits b6eb309, dabf81b and 11fff6b). The router reset run ends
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
  r30's `grthold` layout (run e08).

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

Open on the head:

- **Layout and sign-off of revision 1.1**: r30's sign-off misses release 1.0's setup
  figure (above). Run r32 (a repeat of r31, with the mended hold sessions) reads better
  than r28 after its final stage, and with commit 11fff6b its ECO round gets through the
  reslew session (above). The round's route and GDS (`make finish`), r32's sign-off, own
  scripts, hand-off and release bars, then the ECO revision's steps on that layout, its
  route, sign-off, release bars and hand-off remain; `make signoff` has not been run end
  to end on the head.
- The base's pending rows now carry r30's figures; the ECO revision's rows still carry
  e07's (release 1.0's layout) and will be judged again on revision 1.1's.
- **Starting utilization**: 47.2% against 46% (r30), open in `signoff/pending`. The
  outline stays as frozen (the die-area goal).
- ECO 1 on r30's `grthold` layout leaves 2 of its 150 cells after 5 hold buffers (run
  e08); on r30's routed layout it takes all 150 with 7 hold buffers, and seven changed
  flop inputs keep 10.0 to 19.8 ps of hold on the step's estimate, short of its 20 ps
  margin (run e09). A routed base with more hold misses at ECO 1's flops would leave
  them unbuffered.

Open on release 1.0, each with its figure in `signoff/pending`:

- **Base, setup** (-273.8 ps at SS): the read of each output port's credits by the
  switch and VC allocation, 24 cells and 699 ps of logic without wires (run r20). Three
  attempts missed: the wire stage (r14), timing-driven global placement and a region or
  net weights for the allocators' cone (r20). Only an RTL change would shorten it.
- **Base, hold** (-7.0 ps at FF on 4): two input-port registers on a clock leaf that
  reaches them 50 ps after the mean that the port budget counts from, one input path,
  and one path through a buffer of the reslew session (traced in *Coquille-RTR
  integration*). Attempts: `grthold` (r16, r23), its guides kept (r25), the round's
  session order (r24, r26).
- **Base, electrical** (8 slew pins at SS): all on one net driven by a buffer that the
  reslew session placed with 9 far loads. Attempts: the round's slew session (r16, r24),
  scan flops sized up (r26), the reslew session (r28).
- **Base, clocks**: port registers up to 58.5 ps from the mean, 3 clock pins at 75.9 ps
  of slew at TT, a spread of 106.1 ps over the registers. The tree is trimmed on a
  placement estimate that reads long branches at about half their routed delay. Three
  attempts are recorded (r13, r18, r22).
- **ECO revision**: setup, hold, electrical and clocks as in the table (run e07). The
  setup, slew and capacitance misses are on ECO 1's new nets: its cells sit at the mean
  of the cells they join, and its 150-cell limit, reached with 6 hold buffers, leaves no
  buffer for their outputs; the one hold miss is a scan link that the same limit left
  unbuffered. Under them lies the base's own setup miss. Two builds are recorded (e06,
  e07), the second with the scan-link fix, the hold buffers and the sizing step. Its
  route is a full route of the block on kept guides, not an incremental one (see
  *Coquille-RTR ECO revisions*).
- **Fresh-clone build**: a fresh clone with an empty build folder (run r29, from commit
  136c9d7, pulled to 9492bde and 7d291f4 between sessions) gave r28's figures at every
  stage, marker for marker, then the base's sign-off, own scripts and hand-off, and the
  ECO revision of run e07. It took two sessions on one build folder, not one
  uninterrupted `make signoff`: the base to GDS took 5 h 33 min on 12 threads on
  r29's machine (4 h 50 min for r28), and the ECO revision about 3 h more, and
  `make signoff` at 9492bde stopped at the ECO sizing step on a command flag that this
  OpenROAD lacks, fixed in 7d291f4 and resumed with `make eco-signoff`.
- Cells: 85,668 after synthesis (85,593 for revision 1.1, r30) against the
  specification's estimate of about 50,000.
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
| `make eco` | the routed ECO round: slew at SS (scan flops sized up, then the resizer), hold at FF (the paths between registers with both corners loaded, so that the slow corner's setup keeps the buffers off its paths, then the port paths at the fast corner alone), slew at SS of the nets that the hold sessions changed (on their global route), the whole block routed again on the kept guides, fill (in the chain to GDS) |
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
detailed routes, the route stage's and the ECO round's, each about 1 h 30 min on 12
threads at a peak of 43 to 46 GB, so each needs the 48 GB machine alone. From an empty
build folder the base reaches its GDS in about 4 h 50 min on 12 threads (r28; about
5 h 33 min on the slower machine of r29, with the same figures), a whole
sign-off takes another 21 minutes at `-j 12`, the own scripts 14, and `make signoff`
then builds the ECO revision (its steps about 10 minutes, the sizing step about 25,
a full route of 1 h 36 min in e06 and 2 h 02 min in e07 on r29's machine) and signs it
off in about 20 minutes more: about 9 h in all on r29's machine. A build resumes from the stages that its folder holds. Runs repeat
exactly at a fixed thread count (r27, r28 and r29 gave the same figures on 12 threads), so
pin `NUM_CORES`. A run of sign-off on another flow folder takes `-D flow=FOLDER`.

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
