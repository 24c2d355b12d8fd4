Coquille-RTR specification
==========================

Coquille-RTR is one router plane of the pod chip. The pod is a 16 x 16 x 16 torus
of chips joined by direct links, and each chip carries two router planes that own
four lanes of every link each. A lane delivers 32 Gb/s of payload, so one plane's
link moves 128 bits per nanosecond. That is one 128-bit flit per cycle of the
1.0 GHz router clock, on each of seven ports: six torus links and the local port to
the network interface.

The block is closed flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C). It holds
about 50,000 standard cells and 22 SRAM macros. What the block shows at its pins is
specified in the interface document (*Coquille-RTR interface*); this document
explains how the router works inside, how it is floorplanned and clocked, and where
its sizes and margins come from.

Overview
--------

A flit enters at an input port, is written into the port's buffer and, if it is a
head, looked up in the port's own copy of the route table. The head then asks for an
output VC, and each flit of the packet asks for the switch. Granted flits are read
from the buffer, cross the 7 x 7 crossbar into a register in the centre of the die,
and leave from the output register beside the port's pins.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 45 25

   * - module
     - copies
     - work
     - macros
   * - ``rtr_input_port``
     - 7
     - input register, buffer write, route lookup, per-entry flags and route, VC state,
       buffer read, credit return, link bring-up on the receive side
     - 2 x fakeregfile_64x64, 1 x fakeram_256x64
   * - ``rtr_route_compute``
     - 7
     - table nibble select, link-state override, negative-first logic for VC 2,
       dateline VC class (inside each input port)
     - 
   * - ``rtr_vc_alloc``
     - 1
     - output VC allocation, 21 input VCs onto 21 output VCs, hand-over at a tail
     - 
   * - ``rtr_switch_alloc``
     - 1
     - input-first separable switch allocation with round-robin output arbiters
     - 
   * - ``rtr_crossbar``
     - 1
     - 7 x 7, 133 bits (flit, VC, head, tail, valid), into the centre register
     - 
   * - ``rtr_output_port``
     - 7
     - output register, credit counters, link bring-up on the send side
     - 
   * - ``rtr_fault_map``
     - 1
     - fault list, flooding, table rewrite, usable links
     - 
   * - ``rtr_reinject``
     - 1
     - drain of stranded packets, packet store, re-injection
     - 1 x fakeram_256x128
   * - ``rtr_ahb_regs``
     - 1
     - AHB-Lite slave, clock-domain crossing, register bank, interrupt
     - 

The wrappers ``rtr_sram_buffer``, ``rtr_sram_table`` and ``rtr_sram_reinject`` hold
the macros, ``rtr_clock_gate`` the kit's integrated clock gate, ``rtr_sync`` a
two-stage synchronizer and ``rtr_reset_sync`` a reset synchronizer.

Pipeline
--------

A head flit with no contention takes eight cycles from the input pins to the output
pins, the most that the requirements allow. The eighth cycle is a wire stage. In run
r09 the path from an input port's buffer-read register through the crossbar to an
output register beside the far edge missed setup by 403.6 ps, so the crossbar now ends
in a register in the centre and the output register stays beside its pins. Each half
of the path crosses about half the die.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - edge
     - work
   * - IN
     - 1
     - input pins into the port's input register, next to its pins
   * - BW
     - 2
     - flit written into the buffer at its VC's write pointer; a head's table read
       launched from its destination
   * - RC
     - 3
     - table nibble selected, link-state override, output port and VC written into
       the entry's route flops
   * - VA
     - 4
     - output VC allocated to the front packet of the input VC
   * - SA
     - 5
     - one VC chosen per input, round-robin output arbitration and pointer update,
       buffer read address into the regfiles
   * - BR
     - 6
     - buffer read data registered at the input port
   * - ST
     - 7
     - crossbar into the centre register
   * - LT
     - 8
     - centre register into the output register beside the port's pins, which drives
       the pins

Body flits take SA, BR, ST and LT only, so each port moves one flit per cycle. A flit
written on edge ``k`` can be chosen by SA for edge ``k + 1``.

The output port sends its own link init and acknowledgement flits through a slot of
the output register that it keeps free. It holds the switch allocator off its output
for one cycle and loads the control flit on the fourth edge after the hold is set: one
edge to the grant that the hold left out, then BR, ST and LT. A flit granted in the
cycle before the hold reaches the output register on the third edge, so a shorter hold
would put it on the same edge as the control flit, and the control flit would win. The
hold therefore moves with any stage added between the switch and the pins. For
example, an init that arrives while the port streams costs the stream one slot: the
acknowledgement leaves between the flit granted before the hold and the one granted
after it.

Every head is looked up as it is written. Its result, the output port and output VC,
is kept in flops beside its buffer entry with a valid bit, because a VC can hold
many queued heads. A head whose lookup could not be made (a rewrite was running, or
a table access took the table) keeps its valid bit clear, and the port repeats the
lookup once the head is at the front of its VC. For that it reads the head from the
buffer, taking the read port ahead of the switch for that one cycle, and launches
the table read from the read data in the next cycle.

A head that arrives in that cycle keeps the table, and the repeated lookup tries
again. Under single-flit packets the table is needed in every cycle, so a repeated
lookup that took it would displace the next head's lookup, which would then need a
repeated lookup of its own, and so on for as long as the stream lasts (with two VCs
streaming, the RTL before this change lost 10 of every 500 cycles this way on each
port in ``test=bringup``).
Instead, once a repeated lookup has given way, the port holds back its credits until
the lookup gets the table. The neighbour then runs out of credits, a cycle comes
with no head, and the chain ends. The hold also keeps a stream of new heads on
another VC from starving the repeated lookup.

With a single-flit packet arriving in every cycle, one displaced lookup costs the
port at most 40 flit cycles. When the displaced head's VC is the only one streaming, the
table is free only once that VC is full, which takes at most its 23 slots, and the
repeated lookup and the VC allocation take about six cycles more. The bench run
``test=bringup`` measures 26 flit cycles with one VC streaming and 25 with two, on
every port.

Buffers and credits
-------------------

Each input port buffers 64 flits in its two 64x64 regfiles, one per flit half. VC 0
has entries 0 to 22, VC 1 entries 23 to 45 and the escape VC entries 46 to 63, so
VC 0 and VC 1 have 23 slots and VC 2 has 18. Each VC is a circular queue with its own
read and write pointers. The head, tail and mark flags, the route and its valid bit
sit in flops beside each entry.

The split follows from the credit round trip of a stream of packets. A body flit can
be chosen by switch allocation two edges after its buffer write, but a head needs RC
and VA first and frees its slot two edges later. Under tight credits the next head is
written just as its predecessor's tail is granted, so the output VC is not handed over
at that tail and the head and the flits behind it hold their slots for those two
cycles. The stream's loop is therefore set by the head. With the link controllers'
two cycles each way, a credit comes back 16 cycles after the flit left:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - output register to the neighbour's input register (link)
     - 2 + 1
   * - buffer write, RC, VA, then switch allocation reads the head's slot
     - 4
   * - credit register, link, our credit register
     - 1 + 2 + 1
   * - credit counter, then the next switch allocation
     - 2
   * - buffer read and centre register, then the output register of the flit that the
       credit pays for
     - 3

So a VC needs 16 slots to move one flit per cycle over two-cycle links, and each
further cycle of link latency each way adds two. The design assumes links of at most
three cycles each way, as the interface document states. At three cycles the round
trip is 18 cycles, exactly the 18 slots of VC 2, so VC 2 still moves one flit per
cycle there but has no slot to spare. VC 0 and VC 1 have five slots to spare at three
cycles.

Routing
-------

The route table holds four bits for each of the 4,096 destinations: an output port
(0 to 6, or 7 for unreachable) and an escape bit. A 64-bit table word holds the
sixteen destinations that share y and z, so the word address is the destination's
y and z and the nibble is its x.

With no faults the table gives dimension-order routing. Route compute takes the
nibble and decides the output VC:

* VC 2 arrivals are routed by logic with negative-first routing over the mesh (the
  torus without its wraparound links), in the phase that the arrival port or the
  stored phase gives. The table is not used.
* An entry whose torus port is not usable now is overridden: the packet takes the
  negative-first hop of its negative phase on VC 2, whether or not the entry's escape
  bit is set. This is how the routers next to a failure avoid it before any rewrite
  has finished.
* Otherwise an entry with the escape bit set leaves on VC 2 through the entry's port.
* An entry of 7, or a negative-first decision with no legal hop, drops the packet.
* Otherwise the packet leaves on VC 1 if the hop crosses the dateline or continues
  the dimension it arrived in on VC 1, and on VC 0 if not.

The functions ``dor_hop`` and ``nf_hop`` in ``rtr_pkg`` give the dimension-order and
negative-first hops, and the fault-map unit's rewrite uses the same two.

Why VC 2 is deadlock-free: negative-first routing on a mesh forbids every turn from
a positive to a negative direction, so no cycle of channel waits can close, and VC 2
packets never use a wraparound link or leave VC 2. Negative hops taken out of the
way lower the sum of the coordinates, so the negative phase always ends.

The fault list
~~~~~~~~~~~~~~

The fault-map unit holds the eight entries of the fault list. In each cycle it screens
up to seven new links: those named by link-down flits on the six torus ports, and one
from a local slot that takes a local link failure (the lowest port first) or, when no
failure waits, a FAULT_ADD write. A link is dropped when it is listed, when firmware
writes it into an entry in that cycle, or when a link being added or an earlier
candidate of the cycle names it. In the next cycle the links left take the free entries
in that order, the lowest entry first, so a firmware add never takes an entry from a
hardware addition of its cycle. A link that finds no free entry is dropped and sets
the overflow bit. Every addition restarts the table rewrite, but only a hardware
addition is flooded and raises the fault-added event.

Each entry also has a flood mask of the torus ports still owed a link-down flit and
its own copy of the flooded link. A hardware addition loads both, the mask with the
usable links of that cycle, and firmware writes touch neither, so the flooding goes on
whatever firmware does to the entry. The unit hands the re-inject unit one flit at a
time, from the lowest entry with a port owed and its lowest port. An entry whose mask
is not yet empty is not free even when it is invalid, so a new addition cannot
overwrite the link of copies still owed. We chose this over a separate flood queue
because it costs only the link registers, and the mask empties within a few tens of
cycles unless the re-inject unit is draining.

The table rewrite
~~~~~~~~~~~~~~~~~

The fault-map unit rewrites every entry after the router is enabled, after any change
of the fault list or of the link enables, and restarts a running rewrite when one
of those happens again. It computes ``UPDATE_WIDTH`` entries a cycle and writes one
word into all seven tables together every ``16 / UPDATE_WIDTH`` cycles, so a full
rewrite takes ``4096 / UPDATE_WIDTH`` cycles. For each destination it takes the
dimension-order hop, and if the dimension-order path crosses a link in the fault
list it writes the negative-first hop of the negative phase with the escape bit
instead (7 if there is none). For that hop a local link counts as usable when it is
enabled and not in the fault list. Live link state (``_link_up`` and bring-up) is
left to route compute's override, so a link that comes up later needs no rewrite.

A dimension-order path runs in X along the source's y and z, then in Y at the
destination's x and the source's z, then in Z. A failed link lies on it when it is
in the matching row and its lower node lies in the range that the path steps
through, modulo 16.

While a rewrite runs, route lookups wait, and a lookup launched in the cycle that a
rewrite starts is discarded and repeated. Heads keep arriving and are buffered with
their route not valid.

Output VC allocation and the hand-over at a tail
------------------------------------------------

An output VC is allocated only to the front packet of an input VC. Allocating it to
a queued packet would make that output VC wait for the packet ahead, and that closes
a deadlock cycle even under plain dimension-order traffic.

The allocator has one round-robin arbiter per output port over the 21 input VCs, so
it makes at most one allocation or reservation per output port and cycle. A packet
holds its output VC for several cycles, so that is enough for full throughput, and
each input VC keeps its own owned, reserved and target state, from which the state
of every output VC is gathered in each cycle.

To keep back-to-back packets on one output VC without an idle cycle, the allocator
chooses the next owner early. While the owner's front flit is its tail, the
allocator arbitrates round-robin among all input VCs that want that output VC,
including the owner's own next packet (the entry after the tail). When the tail wins
switch allocation, the output VC passes to the chosen input VC in that grant, and
the new owner's head can be chosen by the switch allocator in the next cycle. A
reserved input VC makes no switch request until the hand-over. Because every input
VC that waits for the output VC takes part, a stream of packets through one input VC
cannot starve another input.

Switch allocation
-----------------

Each input port first chooses one of its VCs round-robin among those that own their
output VC, have a flit at the front and have a credit for that output VC at an
output that is not held. Each output then chooses round-robin among the input ports
whose choice it is, and moves its pointer past the winner in the same cycle. Each
request carries its class (escape or regular) to the output arbiter, which masks
requests by class before the round-robin; in this revision the mask passes every
request.

Credits are taken at the grant, so the credit counters are exact in every cycle.

Links, cuts and stranded packets
--------------------------------

The interface document gives the link bring-up exchange and what happens to packets
when a link goes down. Inside the router:

* Each input VC keeps a write-side open flag (a head was written and no tail yet),
  the entry of the open packet's head, a discard flag and a count of buffered tails.
* A cut on the receive side rolls the VC's write pointer back to the open packet's
  head when that head is still buffered, so all its flits are discarded. If the head
  has already left, the buffered flits of the packet are dropped from the front and
  the VC sends one mark flit through the switch on the packet's output VC; the mark is
  made at the buffer read stage and takes no buffer slot.
* When an output VC is taken away because its link is no longer usable, an input VC
  whose packet had started on it drops that packet's buffered flits and discards the
  rest as it arrives. An input VC whose packet had not started treats it as stranded.
* A stranded packet whose tail is buffered is offered to the re-inject unit. When the
  store has room for nine flits, the unit starts a drain, and the port reads the
  packet's flits one per cycle onto the drain path, taking the read port ahead of the
  switch until the tail. A drain is one packet long, so it cannot starve the port's
  other VCs. Otherwise, once no rewrite runs, the port clears the head's route valid
  bit and looks it up again.
* An output VC is taken from its owner only when its link is no longer brought up.
  When a link stays up but enters the fault list, packets that have started on it
  finish, and the VA grants none of its VCs to new packets. Clearing a link's enable
  or ``CTRL.enable`` takes it down, because the output port is then no longer active.
  The local port is treated the same way, so a packet that has started on it is cut
  when it goes inactive. A packet for the local port that has not started waits for
  the next bring-up instead of being stranded, because no other output leads to it.
* The re-inject unit writes the packets into the local port's VC 2 with their phase:
  a packet that was on VC 0 or VC 1 starts in the negative phase, and a VC 2 packet
  keeps its own.

Clocks, resets, scan and modes
------------------------------

``clk_router`` clocks the datapath, the SRAMs and the configuration registers.
``clk_fabric`` clocks only the AHB slave and the interrupt registers. A register
access crosses by a four-phase request and acknowledge handshake through
two-stage synchronizers, with address, data and direction held stable in registers
that no reset clears. Router events (fault added, overflow, drop, cut) cross to the
interrupt registers as toggles through synchronizers. When the fabric reset ends,
each toggle's reference is loaded from its synchronizer output, so no interrupt
rises without an event.

Clock gates are ICGs behind ``rtr_clock_gate``, with their test enable on
``scan_mode``, on the per-entry flag and route banks, the fault-map unit, the
re-inject unit and the register bank. Each gate's enable is ORed with its domain's
reset, so the synchronous reset reaches the registers behind it. The input and
output registers at the ports are not gated, so their clock arrives with the free
registers and the port budgets hold.

Each reset is synchronized in its own domain by ``rtr_reset_sync``, whose flops have
an asynchronous reset. In scan mode the synchronizer is bypassed by the reset pin.
Every other flop resets synchronously, because the kit's scan flops have no
asynchronous reset.

Full scan uses the kit's SDFH flops, swapped in and stitched by location by the
project's own script. The 16 chains start and end on the south edge. Mode ``func``
holds ``scan_en`` and ``scan_mode`` at 0, and mode ``shift`` holds both at 1 with
both clocks at 100 MHz.

Internal interfaces
-------------------

All signals below are on ``clk_router``. An input VC is numbered ``port * 3 + vc``
(0 to 20), and so is an output VC.

Input port and allocators
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - signal
     - from, to
     - meaning
   * - ``va_request[i]``, ``va_request_port``, ``va_request_vc``
     - port to VA
     - input VC ``i`` wants this output VC: for its front packet when it owns none,
       and for the packet after its front tail when it owns one and its front flit is
       that tail. The next packet can only take over the same output VC; a request
       for another one waits until the tail has left. Driven from registers and the
       route flops.
   * - ``va_release[i]``
     - port to VA
     - drop ``i``'s allocation or reservation (stranded, cut, dropped, drained)
   * - ``front_is_tail[i]``
     - port to VA and SA
     - the flit at the front of ``i`` is a tail (or the mark to be sent)
   * - ``vc_owned[i]``
     - VA to port
     - registered: ``i``'s front packet owns its output VC and may use the switch
   * - ``sa_request[i]``, ``sa_request_port``, ``sa_request_vc``
     - port to SA
     - ``i`` owns its output VC and has a flit at the front (credits are checked in
       SA)
   * - ``sa_grant[p]``, ``sa_grant_vc[p]``
     - SA to port
     - combinational in the SA cycle: port ``p`` reads VC ``sa_grant_vc`` this cycle;
       the read address goes straight to the regfiles
   * - ``sa_grant_tail[p]``
     - SA to VA
     - the granted flit is a tail, so its output VC is handed over or freed
   * - ``out_granted[q]``, ``out_granted_vc[q]``
     - SA to output port
     - a credit of output VC ``(q, w)`` is taken this cycle
   * - ``credit_available[q][w]``, ``hold[q]``
     - output port to SA
     - the output VC has a credit; registered: no grant to output ``q`` this cycle, so
       that its output register is free four edges later for a control flit
   * - ``br_valid``, ``br_port``, ``br_vc``, ``br_head``, ``br_tail``, ``br_flit``
     - port to crossbar
     - the BR register: a flit for output ``br_port`` on output VC ``br_vc``
   * - ``xbar_valid[q]``, ``xbar_vc[q]``, ``xbar_head[q]``, ``xbar_tail[q]``,
       ``xbar_flit[q]``
     - crossbar to output port
     - the centre register: a flit for output ``q``, all zero without one
   * - ``br_drain``, ``br_phase``
     - port to re-inject
     - the BR register holds a drained flit (``br_valid`` is low), with its packet's
       negative-first phase
   * - ``stranded[i]``, ``drain_start[i]``
     - port to and from re-inject
     - ``i``'s front packet is stranded and whole; a one-cycle start of its drain

The VA takes an output VC away from its owner only while its output port is not
brought up (``tx_ready`` low), and that holds for the local port as for a torus port.
New grants and reservations need the port to be usable and brought up, and a
reservation on a port that stops being usable is dropped. The local port has no
fault list, so for it usable is its own ``tx_ready``.

Control and bring-up
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - signal
     - from, to
     - meaning
   * - ``init_seen``, ``ack_seen``, ``seen_sequence``
     - input port to output port of the same link
     - an init or acknowledgement arrived (one-cycle pulse from the input register)
   * - ``ack_sent``
     - output port to input port
     - the acknowledgement has left the output register; credit return may resume
   * - ``tx_ready[q]``
     - output port to fault map and VA
     - registered: the link is brought up on the send side (all seven ports go to the
       VA, the torus ports to the fault map)
   * - ``usable[5:0]``
     - fault map to ports and VA
     - registered: the torus link is up, enabled, brought up, not listed, and the
       router is open
   * - ``link_down_seen``, ``link_down_id``
     - torus input port to fault map
     - a link-down flit was consumed (one-cycle pulse)
   * - ``rewrite_busy``, ``table_write``, ``table_write_addr``, ``table_write_data``
     - fault map to all input ports
     - a rewrite runs; write this word into every table this cycle
   * - ``access_request[p]``, ``access_write``, ``access_addr``, ``access_write_data``
     - register bank to input port ``p``
     - a table access; held until ``access_done[p]`` pulses with
       ``access_read_data[p]``
   * - ``inject_valid``, ``inject_flit``, ``inject_head``, ``inject_tail``,
       ``inject_phase``, ``inject_accept``
     - re-inject to local input port
     - a flit for the local port's VC 2, held until ``inject_accept`` pulses (one
       cycle after the port took it, so at most one flit every two cycles)
   * - ``flood_valid``, ``flood_flit``, ``flood_ready``
     - fault map to re-inject
     - a link-down flit to inject, taken between packets
   * - ``cut_count[p]``, ``drop_count[p]``
     - input port to register bank
     - packets cut (0 to 6, two on a VC when a whole packet is cut at its output and
       the open one behind it at the input) and packets dropped as unreachable (0 to 3)
       this cycle on port ``p``

Timing budget
-------------

Each cycle gives 970 ps after the 30 ps setup uncertainty. A path's logic and wire
budget is (970 - launch - setup - 15 ps of clock derate) / 1.05, for the 5% derate
on cells and nets. A flop launches in about 60 ps and needs about 25 ps of setup. An
SRAM read takes 240 ps from its clock and an SRAM input needs 55 ps of setup and
55 ps of hold, both after the 10% derate that their typical-only Liberty takes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - path
     - logic and wire
     - note
   * - torus input pin to input register
     - about 500 ps
     - after the 400 ps input delay; the register sits next to its pins
   * - output register to torus pin
     - about 471 ps
     - (970 - 60 - 400 - 15) / 1.05, after the 400 ps output delay
   * - route table read to route flops
     - about 655 ps
     - (970 - 240 - 25 - 15) / 1.05; nibble select and override
   * - switch decision to buffer read address
     - about 780 ps
     - (970 - 60 - 55 - 15) / 1.05 = 800, less hold buffers on the regfile inputs;
       critical, with 100 ps kept free for the first ECO
   * - BR register through the crossbar to the centre register
     - about 829 ps
     - (970 - 60 - 25 - 15) / 1.05, for the wire from the edge to the centre and a
       7:1 mux
   * - centre register to the output register
     - about 829 ps
     - the same, for the wire from the centre to the port's edge
   * - fault-map word to the seven table macros
     - about 800 ps
     - (970 - 60 - 55 - 15) / 1.05; 150 um of wire, may be pipelined

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 46% starting utilization
of standard cells and macros together, because the block is wire-bound. The 22
macros take 9,650 um\ :sup:`2` (14 regfiles of 8.36 x 28 um, seven tables of
16.72 x 42 um and the 16.72 x 84 um re-inject store). With the plan's 6,400 um\ :sup:`2`
of cells the core is about 228 x 152 um; the trial synthesis gives the real figure.

At RTL freeze (commit 84f768e, run r08) synthesis gives 9,701 um\ :sup:`2` of standard
cells, so cells and macros take 19,298 um\ :sup:`2`. At 46% that is a core of
41,952 um\ :sup:`2`, which the 3:2 aspect makes 250.61 x 167.40 um on the row and track
grid. A margin of 1.08 um on every side gives a die of 252.77 x 169.56 um, that is
42,860 um\ :sup:`2`. This die area is the outline that the sign-off limits take as a goal
(``die_area_um2``) from the freeze on.

The wire stage adds 939 flops to the frozen outline: the 931 of the centre register
(seven lanes of 133 bits), one more hold stage in each of the seven output ports and
the crossbar's reset register. At the 0.2916 um\ :sup:`2` of the DFFHQNx1 that synthesis
uses, that is 274 um\ :sup:`2`, so cells and macros take 19,572 um\ :sup:`2` and the
starting utilization rises from 46.0% to 46.7%. Counted at the 0.3645 um\ :sup:`2` of
the SDFHx1 scan flops that they become, it is 46.8%. The 49 gates that clear the
crossbar's selects in a reset are left out. The synthesis of the RTL with the wire
stage and the input port's repeated-lookup fix (commit 51adf31) gives 10,027 um\ :sup:`2`
of standard cells (85,668 cells), so the starting utilization is 46.8%. The flow keeps
the frozen outline itself (``CORE_SIZE`` in ``flow/config.mk``) rather than sizing it
from the netlist, which would have grown the core to 253.21 x 168.48 um.

Revision 1.1 has about 160 um\ :sup:`2` more cells in synthesis (85,593 cells), mostly
the fault-map unit's flooded-link registers and its FAULT_ADD path. In the same outline
its starting utilization is 47.2%, read on the globally placed design with its scan
flops (run r30). The target is 46%, and the floorplan check holds the block to it within
one point, so revision 1.1 misses the target by 1.2 points; the miss is listed as open.

Each port's input register, SRAMs, buffer-read register and output register sit at
the edge where its pins are. The crossbar with its centre register, the allocators
and the fault-map unit take the centre, which holds no
macro. On the west and east each side has two columns of macros: the outer column,
flush with the edge, holds the four regfiles of its two ports, and the inner one,
about 20 um further in, holds their two route tables. All macro pins face the
centre. The 20 um channel between the columns holds the ports' input and read
registers. The zp and zn macros stand in a row along the north edge and the local
port's along the south edge. Macros turn only R0 or MY (their pins are on M4 on one
side edge), so in these rows the pins face the neighbouring macro across a vertical
channel of about 10 um. The north row sits above the inner columns' route tables,
which stay below about y = 110 um. The re-inject SRAM stands on the south edge beside
the crossbar area, not under it, with the AHB slave and the re-inject unit next to it.
Every macro has a 1.08 um keep-out, and along its pin side a 5 um channel where the
global placer puts no logic.

Flit pins use M6 on the west and east edges and M7 on the north and south, so they
pass over the edge macros, whose obstructions stop at M4. Signals route on M2 to M7,
and M8 and M9 carry only the power mesh.

Size and the table-update width
-------------------------------

The first flat synthesis gave 88,912 cells (run r01), well above the plan's estimate
of about 52,000, mostly because of about 11,000 flops (per-entry flags and routes,
three 133-bit registers per port, the fault-map pipeline and the re-inject tail
flags) and a VC allocator of 10,300 cells. After the allocator was rewritten with
one arbiter per output port, synthesis gave 77,834 cells (r03). ``UPDATE_WIDTH``
moves little: the fault-map unit synthesized alone is 7,477 cells at 16 and 7,117
at 8. We use 8, the width that lands nearer 50,000, so a full rewrite takes 512
cycles. The cell figures of each run are in ``runs/runs.rst``.

Power grid
----------

The grid has M1 and M2 rails under the rows, M5 and M6 straps over the whole core, and
a mesh of wide M8 and M9 straps whose M9 straps are the block's supply pins. M7 carries
no straps, because the flit pins on the north and south edges and the north-south
routes need its tracks. The macros' supply pins are M4 bars, and each macro has a grid
of its own with M5 straps closer than the core's, joined to the M6 straps and to the
M8 mesh above. The settings are ``STRAPS_M5`` to ``STRAPS_M9``, ``MACRO_STRAPS_M5`` and
``STACK_VIA_ROWS`` in ``flow/config.mk``, and ``flow/grid.tcl`` builds the grid. Offsets
are from the core's lower left corner to the centre of the first strap, which is VSS.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15

   * - straps
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1 and M2 rails
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - 0.12
     - 0.072
     - 2.7
     - 0.3
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M8
     - 1.6
     - 1.1
     - 5.4
     - 2.055
   * - M9
     - 1.6
     - 1.1
     - 5.4
     - 5.0
   * - M5 over a macro
     - 0.12
     - 0.42
     - 1.08
     - 0.3

Vias join M1 to M2, M2 to M5 and M5 to M6 wherever they cross, M4 to M5 over the
macros, and M8 to M9 with a cut pitch of 0.114 um. M5 reaches M8 through stacked
vias (cut pitch 0.34 um across and 0.08 um along the M8 strap), whose M6 and M7
landings are as tall as their rows of cuts. The kit's deck allows no M6 shape taller
than 0.64 um (M6.W.2). In run r09 the stack had ten rows under the 0.8 um M8 straps,
and its 0.774 um landings gave 653 markers in sign-off. The stack now has at most
eight rows, so its M6 landing is 0.614 um tall whatever the width of the M8 strap.
Each M8 strap lies between two M6 pairs and clear of both, so no stack meets an M6
strap. The power stage stops when a supply shape is taller than 0.64 um on M6 or
wider on M7.

The M5 straps are 2.7 um apart, so that the cells at the ends of the short rows in
the channels between macros are close to one. With them 5.4 um apart
(``make grid-drop STRAPS_M5='0.12 0.072 5.4 0.3'``), VSS dropped 20.5 mV (2.92%) at a
cluster of clock and hold buffers at a row end beside a north route table, 5 um from
the nearest strap, against 14.8 mV at 2.7 um. On the power stage's database the supply shapes, with a
signal wire's width and spacing around them, cover 17.5% of the M5 track length and
1.5% of the M7 track length (8.4% and 0.95% with r09's grid). A global route of r09's
cells with the flow's layers and adjustments overflowed 33 times with this grid and
43 times with r09's.

On the power stage's layout, with the cells that are not yet placed left out,
sign-off's drc check finds no marker beyond the via rules that stock blocks break
too. With r09's grid the same windows held 792 markers of M6.W.2.

Supply from the top level
~~~~~~~~~~~~~~~~~~~~~~~~~

The top level feeds the block from bumps above M9, at a 40 um pitch with VDD and VSS
alternating, so that each net's nearest bumps are 56.6 um apart. The block draws
about 245 mW, 350 mA on each net, which is about 20 mA a bump. The array is placed
with 7 columns and 5 rows centred on the die (the first bump at 6.39, 4.78 um), so
that a column of bumps lies over each edge column of regfiles. A bump's 20 um pad
feeds the M9 straps of its net that lie wholly under it, and the analysis takes
these as points 4 um apart along each strap. ``make feed-points`` writes them to
``flow/feed_points.toml`` in the form of the sign-off configuration's ``[power]``
sources.

Static drop
~~~~~~~~~~~

``make grid-drop`` rebuilds the grid of the current settings on a placed or routed
database, takes each instance's power from a sign-off power report (with the limits
file's added power of each macro), and feeds each net at the points of
``flow/feed_points.toml``. The analysis puts each macro's current into one point, so
the regfiles are an upper bound. Its figures on run r09's routed database, with the
power of r09's sign-off (245.0 mW), are below. The rows marked sign-off are the
sign-off command's own drop check on the same databases, with the feed points given
as its ``[power]`` sources, and r09's sign-off, which fed every M9 strap along its
whole length.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 20

   * - grid
     - feed
     - VDD
     - VSS
   * - this grid
     - 35 bumps at 40 um
     - 16.5 mV, 2.35%
     - 14.8 mV, 2.11%
   * - this grid, sign-off
     - 35 bumps at 40 um
     - 15.5 mV, 2.22%
     - 13.8 mV, 1.97%
   * - this grid
     - 24 bumps at 40 um, 6 by 4
     - 21.8 mV, 3.11%
     - 22.5 mV, 3.21%
   * - r09's straps (``make grid-drop-bad``)
     - 35 bumps at 40 um
     - 35.0 mV, 5.00%
     - 33.3 mV, 4.75%
   * - r09's grid, sign-off
     - 35 bumps at 40 um
     - 31.5 mV, 4.50%
     - 29.0 mV, 4.14%
   * - r09's grid, r09's sign-off
     - every M9 strap
     - 12.4 mV, 1.78%
     - 10.3 mV, 1.47%

The worst points are the regfiles of the west and east columns (g_port[1]'s lower
regfile at 5.26, 128.30 um for VDD), each drawing about 14 mA. The 6 by 4 array
(``scripts/feed_points.py --columns 6 --rows 4``), centred on the die like the other
but with its outer columns 26 um in from the edges, misses the limit, so the top level
must line a column of bumps up with each edge column of regfiles. The sign-off
command's worst VSS point is a north regfile (g_port[5]'s upper regfile at 85.49,
154.37 um). A routed run of this grid has not been made yet, so its cells and
current may differ from r09's.
