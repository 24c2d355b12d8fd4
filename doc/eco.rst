Coquille-RTR ECO revisions
==========================

Two changes are prepared for after netlist freeze. The base revision ships with
neither. The first changes how an output arbitrates between the escape VC and the
regular VCs, and waits for the pod architects' fairness simulations. The second adds
a sticky truncation flag per port for the next stepping.

Each change is kept as a patch to the frozen RTL and bench (``eco1_alternate`` and
``eco2_trunc_flag``), which the make targets of the ECOs apply to a copy of the
sources. The frozen RTL and scripts stay as they are, so ``make`` still rebuilds the
base database. For tape-out each change will be made by a script on the routed base
database, with macro placement, pins and the clock tree left alone. An ECO may add at
most 150 cells and move at most 1% of the placed instances, and its new flops join
existing clock leaves and scan chains.

Class alternation at the outputs
--------------------------------

In the base revision each output arbitrates round-robin over the input ports that
bid for it. An output VC has one owner, so an output sees at most three bidders, one
for each of its VCs. When an escape packet meets two regular streams at an output it
gets a third of the output, and a regular stream gets the same.

With the ECO, an escape request and regular requests that meet at an output are
granted alternately, and the regular requests share their half round-robin. The two
classes meet at an output when both bid for it in the same cycle. Each output keeps two
flops, its escape and regular masks. When an escape bid loses to a regular grant, the
output is contested from the next cycle on for as long as it grants in every cycle, and
while it is contested it masks the class that won last, so it offers only the other.
Bids of one class, or bids of the two classes in different cycles, never start a
contest, so an output that sees one class at a time loses no cycle, also where one
class's packet follows the other's with no idle cycle between them. The mask acts on the
output's VCs ahead of the input ports' VC choice (the credit and hold mask already does
the same), so an input whose class is masked picks another of its VCs instead of losing
the cycle.

The output pointer moves on every grant except an escape grant made while the output
is contested. Moving it on such a grant skips the regular inputs that sit between the
escape input and the last regular winner, and one of them can then starve. An escape
grant outside a contest moves the pointer past the escape input, so where an escape
request wins its first meeting by round-robin, a regular bid wins the next cycle and
the contest starts there.

For example, take an escape stream from ``xn`` (input 1) and regular streams from
``yn`` (input 3, VC 0) and ``zn`` (input 5, VC 1), all to ``zp``:

.. list-table::
   :header-rows: 1

   * - arbiter
     - grants at zp
     - share of zn
   * - base revision
     - 1, 3, 5, 1, 3, 5, ...
     - 1/3
   * - alternation, pointer moved by every grant
     - 1, 3, 1, 3, ...
     - none
   * - ECO
     - 1, 3, 1, 5, 1, 3, 1, 5, ...
     - 1/4, at most 4 cycles apart

An exact arbiter would take the one escape bid out of each output's seven bids, run
the round-robin over the regular bids alone and select between the two in the same
cycle. That needs at least three gates for each of the 49 input and output pairs
(about 220 cells), and it took 44 ps of the buffer read in trial synthesis (*E01 ECO
trial synthesis*). Here the bids only tell whether an escape bid lost, one AND-OR over
an output's seven bids and their classes beside the arbiter, and the turn is
registered, so the arbitration itself gains no gate per pair: 16 gates and 2 flops an
output, about 130 cells in all. It differs from an exact arbiter in two ways:

* Only the bids at the output count. An escape and a regular request in one input port
  are one bid there, because the port's own round-robin VC choice takes one of them.
* While an output is contested, a cycle in which the class on turn makes no request
  (its input chose another VC, its output VC has no credit, or its stream has ended)
  is lost at that output, and the contest ends.

The fairness run of the bench checks the example above: over 400 cycles the classes
must alternate at ``zp`` and neither regular input may wait more than 8 cycles. The
workload run sends packets of the two classes from ``xn`` to ``zp`` alone, 200 cycles
apart and back to back (1 to 9 flits, then 2 to 9, in both orders), and every flit must
leave 8 cycles after it came in.

Sticky truncation flags
-----------------------

The register bank keeps one flag per port, set whenever ``TRUNC_COUNT`` of that port
counts a cut. That is a packet that arrived on the port and was truncated because a
link went down or a link init ended it. The flag stays set until firmware clears it
and is also cleared by the router reset. It uses the address that the base revision
reserves, and the fault interrupt gains a fifth source.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x064
     - TRUNC_FLAG
     - RW1C
     - 0
     - [6:0] a packet that arrived on port ``p`` was cut since the flag was last
       cleared. Writing 1 clears a flag. A cut in the cycle of the clear wins, so the
       flag stays set.
   * - 0x0F0
     - IRQ_STATUS
     - RW1C, [4] RO
     - 0
     - [4] some TRUNC_FLAG bit is set. The bit follows the flags and is cleared
       through TRUNC_FLAG, and writes to it are ignored.
   * - 0x0F4
     - IRQ_MASK
     - RW
     - 0
     - [4] enables IRQ_STATUS[4]

``irq_fault`` keeps its rule: it is high while a bit is set in both IRQ_STATUS and
IRQ_MASK. Unlike bits 0 to 3, bit 4 is a level. The OR of the flags is registered in
the router domain and passes a two-stage synchronizer, so IRQ_STATUS[4] and
``irq_fault`` follow a set or a clear within four fabric cycles of the router edge
that changed the flags. A fabric reset clears IRQ_MASK[4] but leaves the flags.

A handler that sees IRQ_STATUS[4] reads TRUNC_FLAG and writes the value back, which
clears exactly the flags it has read. A flag that is set again in between stays set
and keeps the interrupt up.

The cut-input run of the bench reads the flag after the first cut, checks the
interrupt with only IRQ_MASK[4] set, writes ones to the other ports' flags (no
effect) and then to the flag itself, and checks that the interrupt falls. Every run
that reads the counters also checks TRUNC_FLAG against the cuts counted since the
last clear.

Applying the ECOs to the base database
--------------------------------------

The ECO revision carries both changes and is built on the routed base database by one
script per ECO, ECO 1 first and ECO 2 on its result (``make eco-revision``). Synthesis
is not run again on the block. Each step goes like this:

1. The nets that the ECO joins are found. Register names survive synthesis, so flops are
   found by name. Combinational wires of the RTL (an output's grant, the register
   bank's access strobe) are not, and ``eco/eco_match.py`` finds them by simulating the
   layout's netlist against a generic netlist of the RTL it was built from, with every
   register, input and macro output given the same values in both. Before any match is
   taken, every next state, output and macro input of the two netlists must agree. A wire
   that depends on at most 20 sources is matched over every combination of them; the
   others over 4,096 random states. A wire that no single net carries is sought as the
   AND or OR of two nets, and the script then adds that gate.
2. The ECO's logic is written as a module whose ports are the found nets, and its gates
   are copied into the database between them. ECO 1 (``eco/eco1_alternate_patch.v``) is
   drawn in the kit's cells, 16 gates and 2 flops an output, so that its size is known
   before it runs. ECO 2 (``eco/eco2_trunc_flag_patch.v``) draws the register bank's
   part in the kit's cells, and yosys and ABC map its slave part with the flow's cells
   and restrictions. Where a patch reads a register's next state,
   the base gate that drives it is turned to its complement (AND2 to NAND2, AO21 to
   AOI21) if it still fits where it stands, which saves an inverter.
3. New flops are named as the patched RTL names them. Each takes the clock net of the
   neighbouring register that the table below gives, which is a leaf of the base's tree,
   and joins that register's scan chain right after it. The two synchronizer stages of
   ECO 2 stay out of the chains, as the flow keeps every synchronizer stage out.
4. The fill is removed and every cell of the start layout is locked. An incremental
   global route is opened before the first edit. The new cells are placed at the mean
   position of what they connect to and legalized, every net whose pins changed loses
   its wires, and the incremental global route gives those nets guides of their own;
   every other net keeps the base's guides. Before the wires go, the step times each
   data or scan input of a flop whose net it changed at both corners on placement
   estimates, and puts ``BUFx2_ASAP7_75t_R`` buffers beside the flop in front of each
   input whose hold slack is under 20 ps, while its setup slack keeps 50 ps and the ECO
   stays within 150 cells (``eco_hold`` in ``eco/eco_procs.tcl``). Run e06 read ECO 2's
   paths into the new ``trunc_flag`` flops at -29.2 ps at FF, behind the bank's gated
   clock; in run e07 ECO 2's step met the margin with 2 buffers, and ECO 1's used 6
   and then reached the 150 cells. This placed layout is the step's result,
   and the next step starts from it. After the last step the revision is routed once by
   the flow's ECO route session (``flow/eco_reroute.tcl``), which takes every signal wire
   off and routes the whole block on the kept guides, and then filled by ``flow/eco.tcl``,
   which also writes the DEF that the revision's GDS is streamed from. Routing only the
   changed nets among the kept wires, in passes, did not converge on the base's own ECO
   round (*R21 ECO round on r16's routed layout*), so it is no longer used here.
5. The changed layout is checked against the RTL with its patches by the same simulation,
   and counted against its start layout by ``eco/eco_count.tcl``: cells added (at most
   150), instances moved (at most 1%), and each new flop with its clock net and chain.

.. list-table::
   :header-rows: 1

   * - new registers
     - clock
     - neighbour (leaf and chain)
   * - ``u_switch_alloc.escape_pass[q]``, ``regular_pass[q]``
     - router
     - the first pointer flop of output q (``output_after``)
   * - ``u_ahb_regs.u_bank.trunc_flag[p]``, ``trunc_flagged``
     - bank's gated clock
     - the bank's read data flop of bit p (bit 0 for ``trunc_flagged``)
   * - ``u_ahb_regs.u_slave.irq_mask[4]``
     - fabric
     - ``irq_mask[3]`` (fabric chain)
   * - ``u_ahb_regs.u_slave.u_trunc_sync`` stages
     - fabric
     - ``irq_mask[3]`` (no chain)

ECO 1 masks the allocator's view of each output VC's credit flag, so the gate goes
between the credit flop and its loads. A credit flop's output also carries a scan chain
link, which stays on the flop, so the chain does not pass through the mask.

The revision has its own sign-off configuration (``signoff/coquille_rtr_eco.toml``)
with the limits of the base. Its equivalence runs against the patched RTL synthesized
with the flow's settings, and its ``[frozen]`` table keeps the base's placement, pins,
outline and clock tree. The new cells, the new registers (new sinks on existing leaves)
and the fill are its only exceptions.

Both patches were also synthesized as whole netlists against the base netlist (*E01 ECO
trial synthesis*, and on the frozen RTL *E04 ECO patches on the frozen RTL*: ECO 1 +371
cells and 10.0 ps off the buffer read, ECO 2 -43 cells). Any change of logic re-maps the whole flat block, so a new netlist
moves by a few hundred cells either way and cannot show whether an ECO stays within 150
cells. The count that is judged is that of the database script. On r16's routed
layout the scripts added 148 cells for ECO 1 and 82 for ECO 2 and moved none (*E03
database ECOs on r16's routed layout, placed only*).

Open items
----------

* The revision was built and signed off twice. Run e06 (*E06 the ECO revision routed
  and signed off on r28's layout*, commit 2e09c76) failed frozen, slack, clocks and
  electrical. Run e07 (*E07 the ECO revision with scan links, hold buffers and sizing, on
  r29's layout*, commits 9492bde and 7d291f4) carries the scan links kept with their
  hold buffers, the steps' hold buffers, the sizing step, the frozen exceptions without
  the fill and the drop fed at the bumps. ECO 1 added 150 cells (6 hold buffers) and
  turned 34, ECO 2 added 84 (2) and turned 3, neither moved an instance, and the sizing
  step sized 140 new cells and moved 43 of them in legalization. The route of the whole
  block on the kept guides reached 0 markers after 17 iterations (2 h 02 min on 12
  threads, 45.0 GB). Sign-off: ``SIGNOFF OPEN``, 26 passed, the frozen check, equivalence
  with the patched RTL, DRC, LVS, routing, the drop (2.23%) and the scan shift through
  all 16 chains among them.
* Open in e07, each in ``signoff/pending`` under ``coquille_rtr_eco``: setup -879.1 ps at
  SS (e06: -1,242.5 ps), from ECO 1's new flop ``escape_last[3]`` driving 63.0 fF through
  patch gates into the output ports' credit registers, -426.1 ps at TT and -192.3 ps at
  FF, and -23.8 ps in the shift mode through ``eco2_8``; hold -38.3 ps at FF (e06:
  -54.0 ps), on the scan link into ``u_ahb_regs.u_bank.access_request[2]`` that ECO 1's
  hold step left when its 150 cells were spent; 117 slew pins at SS (worst 0.772 ns)
  and 1 capacitance pin, all on the patch's nets; and the base's clock items.
* The cause of the remaining setup, slew and capacitance misses is the same in both runs:
  each patch cell is placed at the mean of the cells it joins, which for ECO 1 lie across
  the allocators, so its nets are long. Sizing took the drivers a step up but cannot
  shorten the nets; buffers on them, or placing the new flops beside their loads, would,
  and ECO 1 has no cell left for buffers. The base's own setup miss (-273.8 ps on the
  credit read into the VC allocator) lies under these paths as well, so the revision
  cannot meet setup while the base misses.
* The revision's route takes every signal wire off and routes the whole block on the
  kept guides (1 h 36 min in run e06, 2 h 02 min in e07 on a slower machine), as the
  base's own ECO round does, rather than routing only the changed nets among kept wires,
  which did not converge on the base's round (runs r17 and r21). It has not been tried
  on the revision's few hundred changed nets.
* On r16 one of ECO 1's turned gates was a hold buffer (``hold35200``, BUFx2 to INVx1),
  whose hold delay on a pointer's next state was lost (run e03). The steps now leave the
  base's hold buffers as they are and read such a net through a patch inverter, which
  costs a cell; the steps ran so on r27, r28 and r29 (runs e05 to e07), whose logs were
  not read for such a buffer.
* ECO 1 comes within 2 cells of the limit on r16 and within 6 on r27 and r28, and its
  hold buffers take it to the limit on r29 (run e07). Each grant that the base does not carry in
  the sense the patch needs, and each pointer gate that cannot be turned in place, costs
  one more cell.
* Sign-off's bench, mutants, gate-level simulation and equivalence of the
  changed database with the patched RTL passed on the revisions of runs e06 and e07. The simulation check of the scripts compares the
  flag read path of ECO 2 and the new flops of ECO 1 over random states only.
* The pod architects have not approved the first ECO, and its two differences from an
  exact alternation have not been tried in their fairness simulations.
