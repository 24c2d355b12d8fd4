Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it
and reported only faults that they could show with a failing case. A second reading
of the plan against the requirements added four more cases (S1 to S4). Each row gives
the failing case, its severity, the fix that the design carries, and the test or run
that covers it. The rows under *Found by the bench* came from bench runs after the RTL
freeze. Bench runs are named as in ``design.json`` (``test=NAME``); the Murphi models
are run by ``make model``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - serious
     - Packets from loc to zp, all on zp VC 0. A freed output VC could only be granted
       again in the next cycle, so nine-flit packets ran at 90% and single-flit packets
       at 50%.
     - The next owner of an output VC is chosen while the owner's tail is at its front,
       and takes the VC in the tail's switch grant.
     - bench ``test=workload``: 100% with back-to-back 9-flit and 1-flit packets on one
       output VC
   * - O2
     - serious
     - Two neighbouring routers, all traffic on VC 0. An output VC given to a packet
       queued behind another made the VC wait for the packet ahead, and the mirror case
       at the neighbour closed a wait cycle under legal dimension-order routes.
     - Output VCs go only to the front packet of an input VC, and to the packet after
       a front tail through the hand-over.
     - bench ``test=deadlock``; Murphi pipeline model
   * - O3
     - serious
     - Several heads queued in one VC behind a stalled packet. One route result per VC
       was overwritten by the next lookup, so a packet left on another packet's port.
     - Every head's route is kept in flops beside its buffer entry, with a valid bit.
     - bench ``test=random``
   * - O4
     - minor
     - The credit loop inside two routers is about 11 cycles, so 16 escape-VC slots left
       only 5 cycles for the link controllers.
     - The interface fixes the link latency at three cycles or less each way. A packet
       stream's credit loop, which counts a head's RC and VA, is 16 cycles at two-cycle
       links and 18 at three, and the split is 23, 23 and 18 slots, so VC 2 covers
       the longest link (see W5 and F5).
     - bench ``test=workload`` with two-cycle links, and its VC 2 stream over
       three-cycle links
   * - O5
     - minor
     - An AHB table read landed in the cycle of a lookup, and the lookup was lost.
     - Lookups take the table first; an access waits for a free cycle (see S4 for its
       bound).
     - bench ``test=random``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - Eight links down and a ninth fails. A router with a full list flooded it anyway
       and restarted its rewrite, the neighbours sent it back, and lookups waited for
       ever.
     - A full list drops an unlisted link-down flit without flooding or rewriting and
       sets a sticky overflow bit and the interrupt.
     - bench ``test=flood``; Murphi link model
   * - L2
     - serious
     - A router reset alone left the neighbour's credits and link up in place, so its
       flits went into a port in reset. Link down seen 40 cycles apart at the two ends
       lost or doubled credits at link up.
     - ``_out_ready`` is low from a router reset until the router opens. Credits are
       rebuilt by the numbered link init and acknowledge exchange.
     - bench ``test=router_reset`` and ``test=bringup``; Murphi link model
   * - L3
     - serious
     - A packet cut after four of nine flits. Its later flits arrived on the freed VC and
       were routed from payload bits, and the mark at the next router got a lookup and
       a new output VC, so one output VC never saw a tail.
     - A cut VC discards the packet's later flits until a tail, a mark or an init. A
       head on an open VC is the packet's mark and leaves on its output VC.
     - bench ``test=cut_input`` and ``test=cut_output``; Murphi link model
   * - L4
     - serious
     - Two outputs failed with full buffers. A re-injected packet was stranded again
       and waited for the store that only it could empty, and a VC 2 packet in its
       positive phase was re-injected as new and closed a cycle through the store.
     - No input VC waits for store space; a stranded packet without room is routed
       again after the rewrite. Stored packets keep their phase.
     - bench ``test=stranded``; Murphi pipeline model
   * - L5
     - minor
     - After a fabric reset alone the toggle reference was cleared while the router's
       toggle stood at 1, so the interrupt rose with no event.
     - The reference is loaded from the synchronizer output during and after the
       fabric reset.
     - bench ``test=fabric_reset``
   * - L6
     - minor
     - An output register behind a gate that stayed off in reset kept a stale valid.
     - Gate enables are ORed with the reset, and port registers are not gated.
     - ``make fourstate`` (Icarus, every flop unknown at start), and ``make
       fourstate-bad``, which removes the ready register's reset and is refused
   * - L7
     - minor
     - With one pointer moved by every grant, the first ECO granted inputs 1, 3, 1, 3 and
       input 5 never won.
     - The pointer moves only on regular grants, and at most one escape request reaches
       an output.
     - the first ECO's bench run (``make eco-bench-eco1_alternate``), with the pointer
       moved by every grant shown to fail in run e01

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - A hand-built H-tree with the tree builder only below its taps left gated branches
       84 ps apart, so a gated input register landed 50 to 70 ps after a free allocator
       flop and broke its port budget.
     - No gates on port registers. One trunk to the centre, then the tree builder below
       it with every gated net listed. The trunk nets carry double spacing through global
       routing. Double width is not legal in the kit (M4.W.3 to M7.W.3).
     - ``make clock-tree`` on the tree trials of run r06 (276 to 339 ps, port registers
       -18 to +31 ps from the mean at the slow corner) and on the tree of run r08, which
       misses both limits (286 to 383 ps, spread 97 ps) and stands as pending; run r13's
       global routing of its tree with and without the trunk rule
   * - B2
     - serious
     - The first ECO with a second pointer per class needed 210 to 280 cells and added
       about 100 ps to an SA path of about 885 ps that the frozen placement cannot
       move.
     - One pointer and one turn flop per output; the request class is already carried
       to the arbiter; SA keeps 100 ps free; both ECO patches are synthesized against
       the base before freeze. The patch as written keeps two flops per output (its
       escape and regular masks), see *Coquille-RTR ECO revisions*.
     - trial synthesis of both ECO patches, run e01 (ECO 1 costs 23 ps on the
       buffer-read paths and 14 flops)
   * - B3
     - minor
     - The RC row allowed 700 ps of logic after a 240 ps read, 975 ps with derate.
     - Every budget row is derived as (970 - launch - setup - 15) / 1.05.
     - placed timing at the slow corner (runs r02 to r04)
   * - B4
     - minor
     - Macros could not turn to face the centre in the north and south rows, the north
       row did not fit beside the inner columns, and the re-inject SRAM crossed the
       core's midline.
     - Macros turn R0 or MY only, with vertical pin channels in the rows; the north row
       sits above the route tables; the re-inject SRAM stands beside the centre.
     - floorplan run and its picture (runs r03 and r04)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - The sender repeats link init until it sees an acknowledgement, and the receiver
       answered each init with a full credit return, so a sender could hold 48 credits
       for 24 slots, or 44 flits outstanding if it restarted its count at the second
       acknowledgement.
     - Inits and acknowledgements carry a sequence number. The sender sends no data and
       counts no credit until its latest init is acknowledged, and each init restarts
       the receiver's credit return from its free slots.
     - bench ``test=bringup``; Murphi link model
   * - S2
     - serious
     - With the hand-over given only to the same input's next packet, a stream through
       xn VC 0 to xp VC 0 kept that output VC for ever, and a local packet for xp VC 0
       never got it.
     - The next owner is chosen round-robin among every input VC that waits for the
       output VC, including the owner's next packet.
     - bench ``test=fairness``; Murphi pipeline model
   * - S3
     - serious
     - A fabric reset during a register write cleared the held address and data while
       the router still saw the request, so the router could write a wrong value to a
       wrong register.
     - The held address, data and direction registers are not reset, and after a fabric
       reset no new access starts until the old acknowledgement is low.
     - bench ``test=fabric_reset``
   * - S4
     - serious
     - Single-flit packets every cycle put a head in BW in every cycle, so an AHB table
       access waited for ever and stalled the fabric bus.
     - An access that has waited 16 cycles takes the table for one cycle, and the lookup
       that it displaces is repeated later.
     - bench ``test=bringup`` (table access under a single-flit stream)

Wire stage
----------

These findings concern the wire stage after the crossbar (specification, Pipeline).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - serious
     - The neighbour's end of a link comes up first and its first init is lost. This
       router then streams packets to it, and the neighbour's repeated init arrives
       mid-stream. The output port still held the switch three edges before it sent the
       acknowledgement, so a flit granted in the cycle before the hold reached the
       output register on the acknowledgement's edge and the control mux dropped it.
       Its credit never came back, a lost body flit left the packet short with no
       truncation mark, a lost tail made the next head the mark, and no cut was
       counted.
     - The hold comes four edges before the output register is loaded, one edge to the
       grant and one each for BR, ST and LT. The control mux, the acknowledgement
       state, ``_out_ready`` and the credit input register stay at the edge.
     - bench ``test=bringup``, whose last phase is the case (``+test=init_midstream``
       runs it alone), with every flit at the output and a credit window after it
       checked. With the three-edge hold it failed: a tail on xp VC 0 was lost and the
       next head interleaved with the open packet, and the window then found 23 VC 0
       flits sent on 24 credits.
   * - W2
     - minor
     - The stage retimes only the output-register endpoints, while run r09 fails at
       3,448. Paths inside the head pipeline cannot take a later cycle once a head
       takes exactly eight, and the first half of the split path now captures in the
       centre and loses the clock skew that a capture at the far edge had.
     - On the first run with the corrected wire estimate, the failing endpoints are
       sorted by destination before and after the stage, and each remaining class is
       fixed at its cause.
     - run r14, whose record sorts the failing endpoints by start and end unit (no output flit register fails, where run r12 read -249.4 ps on them at global routing of the old netlist; the first half, into the centre register, misses by 65.5 ps; the output ports' credit reads remain at -249.1 ps)
   * - W3
     - minor
     - The timing budget gave about 480 ps from the output register to a torus pin,
       but (970 - 60 - 400 - 15) / 1.05 is 471 ps.
     - The budget row gives 471 ps with its derivation; no constraint quotes the
       figure, and the 400 ps output delay is unchanged.
     - specification, Timing budget
   * - W4
     - minor
     - The stage adds 939 flops (931 in the centre register, seven hold stages and a
       reset register) to the frozen outline, which the floorplan did not count.
     - The specification's Floorplan gives the starting utilization with them: 46.7%
       at the DFFHQNx1 area, 46.8% at the SDFHx1 scan-flop area, against 46.0% at the
       freeze.
     - Yosys flop count of the RTL (12,568 bits before the stage, 13,507 after); the
       first synthesis with the wire stage
   * - W5
     - minor
     - The credit round trip grows by one cycle, to 14 cycles at two-cycle links and
       16 at three, which is exactly the 16 slots of VC 2 with none to spare.
     - The specification states the link latency that it assumes, at most three cycles
       each way, beside the round-trip table. The table missed a head's two cycles of RC
       and VA, and the split was later rebalanced (F5).
     - bench ``test=workload`` (100% on every port at two-cycle links); a trial with
       three-cycle links in the bench's neighbours, not kept, whose credits came back
       one cycle later as a router's do: 1,000 VC 2 flits in 1,000 cycles, and 941
       with one cycle more of round trip

Found by the bench
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - serious
     - Single-flit streams on xn VC 0 and VC 1 and one TABLE_CMD read of xn's table. The
       access displaced one lookup, and each repeated lookup then displaced the lookup
       of the head arriving with it, so the port lost 10 of every 500 cycles for as
       long as the streams lasted.
     - A repeated lookup gives way to an arriving head, and the port holds back its
       credits until the lookup gets the table, so the neighbour runs out of credits
       and leaves a cycle free.
     - bench ``test=bringup`` (displaced lookup on every port: 26 and 25 flit cycles
       lost once, with one and two VCs streaming)

Found after the release
-----------------------

Directed tests at the block's ports after release 1.0 showed the faults below. Each
row's test fails on the release RTL and passes on the RTL that carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - A packet leaving on ``loc`` when the local port went inactive (LINK_EN[6] or
       CTRL.enable cleared) was not cut. After the new bring-up its remaining flits, or
       its truncation mark, left with no head in the new link session, and TRUNC_COUNT
       did not count it.
     - The VC allocator takes the local port's own ``tx_ready`` for its brought-up and
       usable state and on its state clock gate, so the local output goes down as a
       torus output does.
     - bench ``test=cut_output`` (outputs taken out of service, loc and yp, by LINK_EN
       and by CTRL.enable)
   * - F2
     - minor
     - Two VCs of one input port dropping a packet in the same cycle counted one in
       DROP_COUNT.
     - Each input port reports 0 to 3 drops a cycle, and the register bank adds them.
     - bench ``test=deadlock`` (800 drops on two VCs of xn, with table reads that
       pair them)
   * - F3
     - serious
     - A FAULT[i] write a few cycles after hardware had put a link into entry ``i``
       replaced it, so the router stopped avoiding a link that it had flooded.
     - Firmware adds links through FAULT_ADD, which takes the lowest free entry after
       the hardware additions of its cycle, and writes FAULT[i] only to replace or
       clear an entry that it has read as valid.
     - bench ``test=flood`` (FAULT_ADD eight cycles after a link-down flit, and swept
       across the cycle of the hardware addition)
   * - F4
     - minor
     - A FAULT[k] write before the flooded copies of a hardware addition in entry ``k``
       had left cancelled the copies still owed.
     - Each entry keeps its flooded link and its flood mask apart from the entry, and
       an entry with copies owed is not free.
     - bench ``test=flood`` (FAULT[k] written with another link and cleared just
       after the addition, five copies required)
   * - F5
     - serious
     - A VC 2 stream over three-cycle links moved 360 flits in 400 cycles. A head needs
       RC and VA before its slot is freed, so a stream's credit loop is 18 cycles, not
       the 16 slots of VC 2.
     - The split is 23, 23 and 18 slots, and the specification's credit table counts a
       head's RC and VA.
     - bench ``test=workload`` (VC 2 stream over three-cycle links, 400 of 400)
   * - F6
     - minor
     - A router reset of the documented minimum of four cycles set IRQ_STATUS[2] with
       no event, because the cleared event toggles reached the fabric domain after the
       end of the reset had.
     - The fabric side holds the event mask for two fabric cycles after the router
       reset ends.
     - bench ``test=router_reset`` (four-cycle resets at ten fabric phases, and one
       real drop that must still show)
   * - F7
     - minor
     - ECO revision: an output that granted one class and then the other, with an
       idle cycle between them or none, lost a cycle after the head of the second.
     - ECO 1 starts a contest only where an escape bid loses to a regular grant, that
       is where both classes bid at the output in one cycle, and an escape grant
       outside a contest moves the output pointer.
     - the ECO bench, ``test=workload`` (every flit of lone packets of the two classes,
       200 cycles apart and back to back from one input, in 8 cycles)
   * - F8
     - minor
     - The constraints derated the SRAM macros' delays but not their setup and hold
       checks, so a memory input needed 50 ps where the timing budget allows for 55.
     - The constraints derate the macros' checks by 10% too.
     - ``make sram-checks``
   * - F9
     - minor
     - A whole packet cut at its output and the open packet behind it on the same
       input VC, cut at the input in the same cycle, counted one in TRUNC_COUNT.
     - Each input port reports 0 to 6 cuts a cycle, counting both.
     - bench ``test=cut_input`` (two cuts on zn VC 0 at three offsets of the two link
       falls)
