# Coquille-RTR

Coquille-RTR is one router plane of the pod chip: a fault-tolerant 7-port router for
a 16 x 16 x 16 torus, with six torus links and a local port, each moving one 128-bit
flit per cycle in each direction at 1.0 GHz. Packets use three virtual channels (two
dateline classes and an escape channel with negative-first routing), every input
port keeps its own copy of the 4,096-entry route table, a fault-map unit floods link
failures and rewrites the tables, and stranded packets are drained into a
re-inject store. The block is implemented flat in ASAP7 at the slow corner (SS,
0.63 V, 100 C) with 22 SRAM macros.

![routed layout](runs/img/r28_eco.png)

The picture is the routed and filled layout of run r28 after the ECO round: macro columns at the west and east edges
(regfiles outside, route tables inside), macro rows along the north and south edges, the
re-inject store on the south edge east of the centre, and the crossbar with its centre
register and the allocators in the free centre.

## Targets and results

The RTL is frozen at commit 51adf31 (85,668 cells and 10,027 um2 after synthesis). It
differs from the first freeze (84f768e) by two changes with their reasons: the wire
stage after the crossbar, which splits the crossbar-to-output path that r09's sign-off
showed at -403.6 ps, and the input port's repeated-lookup fix (review row T1), whose
bench test failed first.

The layout figures come from run r28, a build of the flow of commit ff3797f (RTL 51adf31)
from an empty build folder on a replaced machine, on 12 threads: every stage to GDS with
the routed ECO round, which now has a slew session after its hold session (its route
reached 0 markers in 15 iterations, 1 h 31 min, peak 46.4 GB), then the whole
`signoff run --record` (25 checks passed; slack, clocks and electrical open; its figures
are in `runs/signoff.csv`), `make own-signoff` (9 of 10 pass, the clock-tree script
fails) and `make handoff`. The build began at commit 5a31f38 with `make final` and went
on at ff3797f; the commits between change only the ECO round's scripts and settings, so
every earlier stage kept its content hash. The commits after ff3797f change only the
records and the documents. **The block is not signed off.** Setup at the slow corner
misses by 273.8 ps on the output ports' credit reads into the VC allocator, hold by 7.0 ps
at FF on 4 input-port endpoints, 8 pins break the slew limit at SS (90 in r27), and port
registers sit up to 58.5 ps from their mean, with a spread of 106.1 ps over the block's
registers on the layout's extraction. Every miss stands in `signoff/pending` with its
figure. The ECO revision has not been built on r28.

The earlier layouts: run r16 (commit 7633079) passed 25 checks with the same three open,
and the routed ECO round first converged on it in run r24 (commits 4d0f69a and ba287d9,
with the hold session before the slew session): sign-off's timing checks on that layout
read setup -220.1 ps, hold -17.0 ps at FF on 11 endpoints, 17 slew pins and port
registers up to 97.0 ps from their mean. The head's flow differs from r16's in the
tree's split buffers beside their parent (run r22), the three hold sessions on
global-route wires, and the round's order: slew first, with scan flops sized up, then
hold with the changed nets' stale extraction left out, failing endpoints first (commits
113e175 to f671b08). Run r26 built the same head but lost its round's route with the
machine; r27 repeated r23 and r26 stage by stage, marker for marker.

| target | limit | measured | run |
|---|---|---|---|
| router clock, slow corner | 1.0 ns | sign-off: -273.8 ps in func (1,690 endpoints, TNS -182.8 ns), -12.3 ps at TT (4); r27 -286.0 ps, r24 -220.1 ps | r28, r24 |
| hold, every corner | no violation | sign-off: SS and TT clean, -7.0 ps at FF on 4 endpoints; r27 -6.2 ps on 2; r24 had -10.5 ps at TT and -17.0 ps at FF | r28 |
| routing | no violation | sign-off's routing check passes; 0 router violations after 20 iterations (1 h 29 min, 12 threads, 43.2 GB), the ECO round's route 0 after 15 (1 h 31 min, 46.4 GB) | r28 |
| DRC | the kit's deck | passes on the deck's windows | r28 |
| LVS, IR drop | clean, 3% per rail | LVS and sign-off's drop check pass (r28); 2.22% VDD, 1.97% VSS for this grid from the top level's bumps (`make grid-drop`) | r28, r27; specification, Power grid |
| slew and capacitance | Liberty's limits | 8 pins over the slew limit at SS (worst 0.381 ns), 3 at TT, 2 at FF; none over capacitance; r27 had 90, 31 and 3 | r28 |
| head-flit latency | 8 cycles or less | 8 cycles | bench `test=workload`, r27 |
| throughput, every port | 100% | 100% | bench `test=workload`, r27 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches, no exclusion | sign-off, r27 (CI rehearsal) |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off, r27 (CI rehearsal) |
| cells | about 50,000 (sign-off ceiling 150,000) | 85,668 after synthesis, 114,979 routed with tree, repair and hold buffers (taps, fill and macros not counted) | r28 |
| outline | 3:2, 46% starting utilization at freeze, die area at most 42,861 um2 | core 250.61 x 167.40 um, die 252.77 x 169.56 um (42,860 um2); 46.8% with the wire stage | r14 (goals pass) |
| clock insertion, skew | 350 ps, 80 ps | on the layout's extraction 282.5 to 388.6 ps, spread 106.1 ps slow; r27: 282.4 to 390.3 ps, spread 107.9 ps | r28, `make clock-tree` |
| port registers against the mean | 50 ps | sign-off: up to 58.5 ps at SS (8 of 1,977 over), 57.0 ps at TT, 56.0 ps at FF; r24: 97.0, 90.1 and 87.4 ps | r28, r24 |
| clock-pin slew at TT | 60 ps | 75.9 ps on 3 pins (the worst u_crossbar.out_flit[510], as in r27, r24 and r16) | r28 |
| SLVT share | 35% of cells at most | 19.9% of 114,979 cells | r28, `make vt-mix` |
| scan chains | 16, every scan flop | 16 chains, 12,396 flops (longest 820), shift simulation passes | r28, `make scan-shift` |
| power | (recorded) | 250.2 mW at TT | r28 |

## What is closed and what is open

Closed:

- The specification, interface, design review table (with the wire stage's findings
  W1 to W5 and the bench's T1), ECO document and integration notes are in `doc/`.
- The RTL with the wire stage passes its self-checking testbench (16 of 16 items),
  with the head-flit latency at exactly 8 cycles and 100% throughput on every port,
  covers 99.8% of lines and 98.9% of branches, and catches 29 of 30 and 19 of 20
  mutants (sign-off in the CI rehearsal of run r27, commit 03e7ea3). The Murphi link and pipeline models pass
  (`make model`, outside CI).
- The four weaknesses that the bench had found are settled: head bit 31 is reserved,
  one displaced lookup costs a port at most 40 flit cycles (an input-port fix; 27 and
  24 measured by bench `test=bringup`), a cut of a re-injected packet counts on the local port, and a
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
- DRC, LVS and the drop (runs r16 and r27): the power grid of the specification's Power
  grid section is clean under the kit's deck, and the static drop from the top level's
  bumps passes, on the ECO round's layout that the chain streams (r27).
- The routed ECO round converges in the chain at the head (run r27): after the slew and
  hold sessions on the routed extraction it takes every signal wire off and routes the
  whole block again on the kept guides, to 0 router markers in 17 iterations. The
  detailed route is a full one, not an incremental one.
- Hold is repaired on the global route's own wires (`make grthold`), the slow corner's
  port paths included, and the final stage swaps the cells of failing setup paths to
  SLVT on the routed layout without new wires (`make final`, in the chain to GDS).
- The outline is fixed at the freeze's core (250.61 x 167.40 um, die 42,860 um2), so
  that RTL changes keep the die, the macros and the pins.
- Both ECO patches are rebased on the frozen RTL; their benches pass on it (16 of 16
  items each) and each patched bench refuses the frozen RTL (run e04, commit 9190ba4). The ECO scripts for the routed database,
  their count check (seen to refuse a bad case) and `signoff/coquille_rtr_eco.toml` are
  written, and the scripts ran on r16's routed layout up to placement (run e03).
- `make handoff` writes the views for the top level (GDS, LEF abstract, netlists, SPEF,
  a Liberty view per corner from a session of its own, standalone SDC, pin order and
  the sign-off reports). It ran in full on r16's final layout in 12 minutes, its three
  checks refuse their broken cases, and the integration notes carry r16's figures (clock means per corner, drop, power, scan chains). The views'
  limits found there are listed in that document: a clock-to-output arc holds the late
  arrival only, the standalone SDCs keep the driving cell on the clock pins, and the
  Liberty views have no supply pins.
- The project's own scripts: four-state reset simulation in Icarus, Vt mix, clock
  insertion and spread, scan shift simulation through every chain, and the floorplan
  and scan check; each refuses a broken case (`make own-signoff`).

Open, each with its figure in `signoff/pending` where sign-off or an own script judges it:

- Setup (sign-off: r27 -286.0 ps at SS and -24.1 ps at TT, r24 -220.1 ps). What misses is the read of each output port's credits by the
  switch allocation and the VC allocator: 24 cells and 699 ps of logic without wires
  (run r20). Three attempts have missed it: the wire stage (r14), timing-driven global
  placement (r20: -217.1 ps at placement against -169.9) and a placement region or net
  weights for the allocators' cone (r20: the placer diverged in the region and reads no
  net weight). The final stage's threshold-voltage swap takes the routed layout from
  -327.5 to -218.9 ps (r16; TNS -433.0 to -178.0 ns) without touching a wire. What is left is the
  allocators' own depth, which only an RTL change would shorten.
- Hold (r24, sign-off's timing checks: -17.0 ps at FF on 11 endpoints, -10.5 ps at TT on
  2, SS clean; r16 had -52.0 ps on 101). The `grthold` stage reaches its 15 ps margin on
  the global route's wires, but the global route that follows reads about -53 ps again
  (r16, r23); keeping the guides in that stage was tried at global route and not adopted
  (run r25: global-route estimates from guides read back disagree with in-session ones,
  so only a detailed route can judge it). The routed ECO round mends most of it (r24).
  What r24 left has two causes, read from its sign-off layout and extraction (r24
  record): the slew session, which ran after the hold session, buffered the far loads of
  four register outputs that also feed a neighbour's scan input, so those outputs turned
  fast (up to -17.0 ps); and sign-off read input-port paths up to 17 ps below the flow's
  figure for them. The round now runs the slew session first and repairs hold to 20 ps
  after it (+5.9 ps at FF before its route, on 553 buffers, r26 and r27). On r27's
  routed layout sign-off reads SS and TT clean and -6.2 ps at FF on 2 input-port
  endpoints (`xp_in_vc[0]` into `g_port[0].u_input_port.vc_hit[1]`); on r28's, -7.0 ps
  on 4 such endpoints, not yet traced.
- Slew and capacitance (r24, then r27): 17 pins over the slew limit at SS, 1 at TT, and one pin
  over capacitance (25.0 fF against 23.0 at SS), left by the ECO round's slew
  session (r16: 204 slew pins). Every slew pin was on a net driven by an `SDFHx1` scan
  flop's output, which `DONT_USE_CELLS` keeps from the resizer, and the capacitance pin
  on an AOI21x1, the largest of its kind. The round now sizes such flops up (r26: 21
  flops, 92 slew pins to 12 before the resizer) and puts a buffer beside a driver over
  its capacitance limit that has no larger size (not seen at work: r26 and r27 had no
  capacitance pin before the session). On r27's routed layout no pin is over
  capacitance, but 90 pins are over the slew limit at SS (31 at TT, 3 at FF). Seven of
  them are inputs of the hold session's buffers, which now come after the slew session
  and load their drivers' nets without a slew repair of their own. The round now has a
  third session after the hold session (`flow/eco_reslew.tcl`, commit ff3797f), which
  times the changed nets on their global route and sizes their drivers up, or buffers
  them where a size would break hold. On r28's layout sign-off reads 8 pins over the
  limit at SS (3 at TT, 2 at FF); the worst is on the far net of one of that session's
  own buffers (a BUFx4f of RVT with 9 loads), the rest not yet traced (run r28).
- Clocks: on r27's layout, with the split buffers beside their parent, sign-off reads port
  registers up to 59.9 ps from their mean at SS (8 of 1,977 over 50 ps), 58.4 at TT and
  57.4 at FF, and 3 clock pins over 60 ps of slew at TT (75.9 ps); the own clock-tree
  script reads 282.4 to 390.3 ps at SS, a spread of 107.9 ps. Three attempts are
  recorded (r13, r18, r22). Before that,
  in r16, port registers up to 101.5 ps from their mean at SS (42 over 50 ps),
  one clock pin at 73.6 ps of slew at TT, and a spread of 157.7 ps on the routed
  extraction. The tree is built and trimmed on a placement estimate of the clock wires
  that reads long branches at about half their routed delay (run r22: 64.6 ps estimated,
  110.9 at global route, 126.6 routed on one split branch). Split buffers beside their
  parent (r22, at the head) take 9 ps off the spread at global route but leave the port
  registers where they were; timing the tree's trim on global-route parasitics is next, since no uniform scale of the clock-wire estimate comes closer to the global route than a deviation of 18.0 ps per register (run r27, 12,475 clock pins).
  On r24's layout sign-off reads port registers up to 97.0 ps from their mean at SS
  (44 over 50 ps), 90.1 at TT and 87.4 at FF, and the same clock pin at 76.4 ps of slew
  at TT; the own clock-tree script reads 272.2 to 428.4 ps at SS (spread 156.2 ps, 2,530
  sinks over 350 ps) and a spread of 139.3 ps at FF on the round's extraction.
- Routing: r16 routed to 0 violations, but took 2 h 58 min and 23 h of CPU (r14: 56.5
  min on the earlier grid); the head's route took 2 h 17 min in r26 and 1 h 31 min (14 h
  of CPU) on the new machine in r27, with the same markers. Global routing still reports the re-inject store's north-west corner
  congested (9 of 10 gcells). Pin channels past the macros' ends cleared it on a
  placement alone (run r19), not once the tree and hold buffers were legalized into the
  soft channel (run r18), and were taken back.
- The ECO revision has not been routed, timed or signed off on any base. On r16's routed
  layout both steps ran to placement (run e03: ECO 1 148 cells, ECO 2 82, none moved). On
  r27's layout ECO 1 first added 153 cells, over the limit of 150, and its count refused
  it; commit 5a31f38 settles the turned gates before the new flops are placed and reads an
  escape grant found inverted without a second inverter, and the step then added 144
  cells, moved none and passed its check. The revision's route that followed was lost
  with the machine (run e05). Hold of the revision is not yet timed, and the ECO figures
  in the integration notes are still placeholders.
- Cells: 85,668 after synthesis against the specification's estimate of about 50,000.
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
| `make synth` ... `make route`, `make final`, `make eco`, `make finish` | the flow stage by stage in `build/flow` (tree, cts, hold, grt, grthold, route, final and the ECO round after placement), then the GDS from the ECO round's layout |
| `make eco` | the routed ECO round: slew at SS (scan flops sized up, then the resizer), hold at FF, slew at SS of the nets that the hold session changed (on their global route), the whole block routed again on the kept guides, fill (in the chain to GDS) |
| `make eco-patches` | each ECO patch's bench and trial synthesis against the base netlist |
| `make signoff` | both revisions: every stage to GDS, `signoff run` on it and `make own-signoff`, then `make eco-signoff` on the ECO revision built on that layout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-signoff` | the project's own scripts and their broken cases on the routed design |
| `make eco-bench-eco1_alternate`, `make eco-bench-eco2_trunc_flag` | the bench of an ECO patch on a patched copy |
| `make eco-revision` | both ECOs as scripts on the routed base database (*Coquille-RTR ECO revisions*) |
| `make handoff` | the views for the top level from a routed database (*Coquille-RTR integration*) |
| `make feed-points`, `make grid-drop` | the top level's bump feed points and the static drop from them |

`build/` may be a link to a folder under `/var/cache`. Every stage is rebuilt when
the content of its inputs changes. The chain to GDS holds two full detailed routes, the
route stage's and the ECO round's, each about 2 h 10 min to 3 h on 12 threads at a peak
of 44 GB, so each needs the machine alone. From an empty build folder the base reaches its GDS
in about 6 h 30 min on 12 threads (1 h 36 min to global routing in r27, 2 h 17 min of
detailed routing in r26, 2 h 10 min for the round's route in r24, and the sessions
between), a whole sign-off takes another 35 minutes (r16), and `make signoff` adds the
ECO revision and its route. This is longer than one working session, so a build resumes
from the stages that its folder holds. A run of sign-off on another flow folder takes
`-D flow=FOLDER`.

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
