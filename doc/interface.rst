Coquille-RTR interface
======================

This document gives everything that can be seen at the pins of ``coquille_rtr``:
the ports and their timing, the flit and packet formats, the link bring-up exchange,
the truncation mark, the register map and what each reset does. A testbench or a
neighbouring block should be buildable from it alone.

Ports
-----

Every flit port has the same signals. The seven ports are ``xp``, ``xn``, ``yp``,
``yn``, ``zp``, ``zn`` (plus and minus X, Y and Z) and ``loc``, the local port to
the network interface. Inside the router they are numbered 0 to 6 in that order,
and the route table and the link-down flit use these numbers.

.. list-table:: Flit port signals (``<p>`` is the port prefix)
   :header-rows: 1
   :widths: 22 8 10 60

   * - signal
     - width
     - direction
     - meaning
   * - ``<p>_in_flit``
     - 128
     - in
     - flit from the neighbour
   * - ``<p>_in_valid``
     - 1
     - in
     - a flit is present this cycle
   * - ``<p>_in_vc``
     - 2
     - in
     - virtual channel of the flit (0 and 1 dateline classes, 2 escape)
   * - ``<p>_in_head``, ``<p>_in_tail``
     - 1 each
     - in
     - packet framing; a single-flit packet has both set
   * - ``<p>_out_credit``
     - 3
     - out
     - one pulse per freed input-buffer slot, bit ``v`` for VC ``v``
   * - ``<p>_out_flit``, ``_out_valid``, ``_out_vc``, ``_out_head``, ``_out_tail``
     - 128, 1, 2, 1, 1
     - out
     - flit to the neighbour; all zero in a cycle with ``_out_valid`` low, from the
       fourth rising edge after ``rst_router_n`` falls (Resets)
   * - ``<p>_in_credit``
     - 3
     - in
     - credits from the neighbour for our output, one per pulse and VC
   * - ``<p>_link_up``
     - 1
     - in
     - link controller status (torus ports only)
   * - ``<p>_out_ready``
     - 1
     - out
     - the router takes traffic on this port; low from a router reset until the
       router is open, and low while the port's link enable is clear

All flit port signals are synchronous to ``clk_router``, registered at the router
side in both directions, and sampled on its rising edge.

.. list-table:: Other ports
   :header-rows: 1
   :widths: 22 8 10 60

   * - signal
     - width
     - direction
     - meaning
   * - ``clk_router``
     - 1
     - in
     - router clock, 1.0 GHz
   * - ``clk_fabric``
     - 1
     - in
     - fabric clock, 500 MHz, asynchronous to ``clk_router``
   * - ``rst_router_n``, ``rst_fabric_n``
     - 1 each
     - in
     - active-low resets, asserted asynchronously, released in their own domains
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 
     - in
     - AHB-Lite slave inputs on ``clk_fabric``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - 
     - out
     - AHB-Lite slave outputs on ``clk_fabric``
   * - ``irq_fault``
     - 1
     - out
     - fault interrupt, level, registered on ``clk_fabric``
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 each
     - in, out
     - the 16 scan chains

Port timing and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers, because the link
controllers and the network interface share the clock tree's insertion and skew
targets.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - edge
     - budget outside the block, in and out
   * - ``xn_``, ``yn_``
     - router
     - west
     - 400 ps
   * - ``xp_``, ``yp_``
     - router
     - east
     - 400 ps
   * - ``zp_``, ``zn_``
     - router
     - north
     - 400 ps
   * - ``loc_``
     - router
     - south
     - 500 ps
   * - ``ahb_``, ``irq_fault``
     - fabric
     - south
     - 900 ps
   * - clocks, resets, scan
     - 
     - south
     - 

Flits and packets
-----------------

A packet is one head flit and up to eight data flits. The last flit has
``tail`` set, so a single-flit packet has ``head`` and ``tail`` both set. The flits
of one packet travel on one VC of a link without interleaving with another packet
on that VC. Packets on different VCs of a link may interleave flit by flit.

The router reads only the fields below, and only in head flits. Every other bit is
carried unchanged, and so is bit 31 except in a re-injected head.

.. list-table:: Head flit fields
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 3:0
     - dest x
     - destination node, x coordinate
   * - 7:4
     - dest y
     - destination node, y coordinate
   * - 11:8
     - dest z
     - destination node, z coordinate
   * - 23:12
     - source
     - source node, same layout (not used for routing)
   * - 27:24
     - count
     - number of data flits, 0 to 8 (not used for routing)
   * - 29:28
     - type
     - 0 data, 1 link-down, 2 link init, 3 link init acknowledge
   * - 30
     - mark
     - set in a truncation mark
   * - 31
     - reserved
     - sent as 0. The router never reads it from its pins. The re-inject store keeps a
       packet's routing phase here, so a re-injected head leaves with bit 31 clear
       whatever it arrived with.
   * - 43:32
     - link node
     - link-down only: the node at the lower end of the failed link
   * - 45:44
     - link dimension
     - link-down only: 0 X, 1 Y, 2 Z
   * - 50:48
     - leave port
     - link-down only: the output port by which a locally flooded copy leaves
   * - 39:32
     - sequence
     - link init and acknowledge only: the sequence number

A link is named by the node at its lower end and its dimension. The link between
x = 15 and x = 0 of a ring is named by the node with x = 15, so a link's name is the
same at both of its ends.

Control flits
~~~~~~~~~~~~~

Link init and link init acknowledge flits are single flits (head and tail set) on
VC 0. They are consumed at the input register, take no buffer slot and return no
credit. The sender needs no credit to send one.

A link-down flit is a single-flit packet on VC 2. A router floods one to each usable
torus neighbour when it adds a link to its fault list after a link-down flit or a
local link failure, which is a fall of a torus port's ``_link_up`` while its link
enable is set and the router is open. The copies leave after the rewrite that the
addition starts. A torus port usable both when the link is added and when its copy
is routed gets one, and a port usable at only one of those times may. The receiving router consumes
it at the input register and returns its VC 2 credit one to three cycles later. It
never leaves a router on another port.

The truncation mark is a single flit with head and tail set, sent on the VC of an
open packet as its last flit. A router that generates a mark sends a flit with only
head, tail and the mark bit set (type 0, every other bit zero). A router that
receives a head on a VC whose packet is still open treats it as that packet's mark,
whatever its other bits are, and forwards it as the packet's last flit. A mark that
arrives on a VC with no open packet is discarded and its credit returned.

How a port classifies an arriving flit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In this order:

#. ``head`` set and type link init or link init acknowledge: control flit, consumed.
#. The port has not completed link bring-up since its link came up: discarded (no
   credit is returned, because the sender holds none).
#. The flit's VC is discarding a cut packet: discarded and its credit returned; a tail
   or a mark ends the discarding.
#. The flit's VC has an open packet: a body flit, or, if ``head`` is set, the mark that
   closes the packet.
#. ``head`` set and the mark bit set: stray mark, discarded and its credit returned.
#. ``head`` set and type link-down, on VC 2, at a torus port: consumed by the fault-map
   unit, and its credit returned.
#. ``head`` set: a new packet.
#. Otherwise: a body flit with no open packet, discarded and its credit returned.

Buffers and credits
-------------------

Each input port buffers 64 flits, split statically into 23 slots for VC 0, 23 for
VC 1 and 18 for VC 2. A neighbour may have at most that many flits of a VC
outstanding. Credits are returned one per freed slot, at most one per VC and
cycle, on ``<p>_out_credit``. A receiver may have at most 31 free slots per VC, the
most that an output port's credit counter holds, so a network interface or any other
neighbour may grant the router at most 31 credits of a VC.

The link controllers are assumed to carry flits, credits and control flits with the
same fixed latency in each direction, in order, and at most three cycles each way
(the testbench uses two). With two cycles the credit round trip of a VC is 16 cycles,
and with three it is 18, so VC 2 with its 18 slots sustains one flit per cycle on the
longest link allowed. Messages in flight when a
link goes down may be lost, but never reordered. Once either end reports the link
down, neither end reports it up again until both have reported it down; the two ends
may then report it up in either order. The init and acknowledgement round trip must
be at most 30 cycles at the pins, which links of three cycles or less meet.

The network interface sends on VC 0 and VC 1 only. The local port never returns
VC 2 credits, because its VC 2 is written only by the router's own re-inject and
fault-map units. While one of those units has a flit waiting and VC 2 has room for
it, the local port holds back its VC 0 and VC 1 credits, and it writes the internal
flit in the first cycle in which ``loc_in_valid`` is low. The hold is limited to that
case because a full VC 2 may be waiting for a packet that the network interface can
only finish with credits.

Every port also holds back its credits while a repeated route lookup waits for a
cycle in which no head arrives (*Coquille-RTR specification*, Pipeline). The hold
ends when the lookup is made, at the latest a few cycles after the neighbour has run
out of credits, so a neighbour needs no rule of its own for it.

Link bring-up
-------------

Each direction of a link is brought up on its own. The sending router's output port
owns its credit counters, and the receiving router's input port owns the free slots.

An output port is active when its ``_link_up`` is high, its link enable is set and
the router is open (the local port has no ``_link_up`` and counts it as high). When
it becomes active, its credit counters are zero. It then sends link init number
``s`` (an 8-bit count that goes up by one for each init sent) and waits for an
acknowledgement carrying ``s``. If no acknowledgement carrying ``s`` reaches its
input pins within 30 cycles after init ``s`` was on its output pins, it sends init
``s + 1``, which leaves 38 cycles after init ``s``, or up to five cycles later for
each acknowledgement that the port sends in that time. It ignores acknowledgements
with another number and every credit that arrives before the matching
acknowledgement, and it sends no data while it waits.
From the matching acknowledgement on, it counts the credits that arrive, and the
link can carry traffic (for routing, a torus link must also be absent from the
fault list).

An input port that receives an init while its link is active answers with an
acknowledgement carrying the same number, sent by the output port of the same link.
It then returns one credit for each free slot of each VC, followed by a credit for
each slot freed later. These credits go out only after the acknowledgement has left
the output pins, so they reach the sender after it. A second init cancels the credit
return of the first: the count starts again from the free slots at the second init.
An init also ends any open or discarding packet on the port's VCs, as a link going
down does.

While an input port's link is not active, and after it becomes active until the
first init, it discards every arriving flit and returns no credit. While an output
port is not active its credit counters stay at zero.

The local port follows the same exchange with the network interface, so the
network interface must answer init flits and send its own.

Link down, cut packets and the truncation mark
----------------------------------------------

When a torus link stops being usable (its ``_link_up`` falls, its enable is cleared,
or it enters the fault list), packets are handled as follows.

* A packet that has started to leave on a link that goes down (``_link_up`` falls or
  its enable is cleared) is cut. Its input VC discards the packet's remaining
  buffered flits, and then discards its flits still arriving (returning their
  credits) until a tail, a mark or a link init. A link that only enters the fault list
  stays brought up, so the packets that have started on it finish normally and only
  new packets avoid it.
* A packet that is arriving on a link that goes down is cut. If its head has already
  left the router through a live output, the router sends a truncation mark on that
  output VC to close it there; its flits still in the buffer are discarded. If its head
  has not left, all its flits are discarded.
* A whole packet routed to the dead output that has not started is stranded. It is
  moved into the re-inject store and re-injected through the local port on VC 2 when
  the store has room for a packet of nine flits; otherwise it stays in its VC and is
  routed again once the table rewrite has ended.

Each cut is counted in ``TRUNC_COUNT`` of the port on which the packet arrived. A
re-injected packet arrives again on the local port, so a cut after its re-injection
counts in ``TRUNC_COUNT[6]`` (``loc``), not at the port by which it first came in.

Routing
-------

Routing on VC 0 and VC 1 follows the route table: one nibble per destination, bits
[2:0] the output port (0 to 6, 7 for unreachable) and bit 3 the escape bit. With no
faults the table gives dimension-order routing: X, then Y, then Z, each dimension
the shorter way round its ring, and the positive way when both are eight hops. The
fault-map unit rewrites the table after the router is enabled and after every change
of the fault list or the link enables. A destination whose dimension-order path
crosses a listed link then gets the negative-first hop of the negative phase (below),
taken over the local links that are enabled and not listed, with the escape bit set,
or 7 when there is no such hop. A
packet leaves on VC 1 when its hop crosses the dateline (the link between
coordinates 15 and 0) or when it continues in the dimension it arrived in on VC 1,
and on VC 0 otherwise.

When the entry's escape bit is set, or its output is a torus link that is not usable
now, the packet leaves on VC 2. An entry whose torus port is not usable now is
overridden by the negative-first hop of the negative phase, whether or not its escape
bit is set. On VC 2 packets are routed by logic with
negative-first routing over the mesh that the torus makes without its wraparound
links. A packet is in its positive phase when it arrived travelling in a positive
direction (on ``xn``, ``yn`` or ``zn``); a packet from the local port's VC 2 keeps the
phase with which it was stored. In the negative phase the router takes, in order of
preference, a usable negative hop that brings the packet closer (X before Y before
Z), a usable positive hop that brings it closer if no negative hop is needed, and a
usable negative hop out of the way. In the positive phase it takes only a usable
positive hop that brings the packet closer, and only if no negative hop is needed.
A packet in its positive phase whose destination lies in the negative direction in
some dimension is dropped, even when a positive hop would bring it closer, because
negative-first routing never turns from a positive direction to a negative one. A
neighbour that routes by these rules never sends such a packet. A packet with no hop
is dropped, counted in ``DROP_COUNT`` and signalled by the interrupt (IRQ_STATUS[2]).
A packet whose table entry is 7 is dropped the same way. A flooded link-down flit whose leave port is no longer
usable when it is routed is dropped without being counted. Usable means the link is up, enabled, brought up and
not in the fault list. A packet for this node always leaves on the local port.

Register map
------------

The AHB-Lite slave takes 32-bit accesses at word addresses (``ahb_hsize`` = 2 and
``ahb_haddr[1:0]`` = 0). Any other size or alignment ends with an ERROR response and
has no effect. Every address below 0x0F0, listed or not, is in the router clock
domain and is reached through a handshake: an access to it takes about 10 fabric
cycles, and during a router reset it ends with an ERROR response. The interrupt registers at 0x0F0 and
0x0F4 live in the fabric domain and answer with no wait state in every router state.
Unlisted addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable. Setting it starts a full table rewrite, and the router opens when it
       ends. Writing 1 while it is set starts nothing. Clearing it closes the router:
       every port goes inactive as at a link fall. A packet inside may be cut
       (TRUNC_COUNT), dropped as unreachable (DROP_COUNT) or delivered whole after the
       router reopens. None is delivered twice or continued after the reopening.
   * - 0x004
     - NODE
     - RW
     - 0
     - [3:0] x, [7:4] y, [11:8] z of this node. Write it before setting enable.
   * - 0x008
     - LINK_EN
     - RW
     - 0x7F
     - [6:0] link enable per port. A change starts a table rewrite.
   * - 0x00C
     - STATUS
     - RO
     - 
     - [0] open, [1] rewrite busy, [7:2] usable torus links, [13:8] ``_link_up``
       of the torus ports, [20:14] brought-up output ports
   * - 0x010
     - FAULT_STATUS
     - RO, W1C
     - 0
     - [3:0] number of valid fault-list entries, [8] overflow (write 1 to clear)
   * - 0x014
     - FAULT_ADD
     - WO
     - 
     - [11:0] link node, [13:12] link dimension. A write adds the link to the fault list
       in the lowest free entry and starts a table rewrite. It floods nothing and sets no
       IRQ_STATUS[0]. A link already listed is ignored. When the list is full the link is
       not added and the overflow bit and its interrupt are set.
   * - 0x020 + 4i
     - FAULT[i], i = 0..7
     - RW
     - 0
     - [11:0] link node, [13:12] link dimension, [31] valid. A write replaces the
       entry and starts a table rewrite. It floods nothing and sets no interrupt bit.
       Firmware writes an entry only to replace or clear one that it has read as valid.
   * - 0x040 + 4p
     - TRUNC_COUNT[p], p = 0..6
     - RO
     - 0
     - [15:0] packets cut that arrived on port ``p``, saturating
   * - 0x060
     - DROP_COUNT
     - RO
     - 0
     - [15:0] packets dropped as unreachable, saturating
   * - 0x064
     - TRUNC_FLAG
     - RO
     - 0
     - reserved, reads zero. The ECO revision keeps its truncation flags here
       (*Coquille-RTR ECO revisions*, Sticky truncation flags).
   * - 0x080
     - TABLE_ADDR
     - RW
     - 0
     - [7:0] table word, [18:16] table (port 0 to 6; 7 writes all seven and reads
       table 0)
   * - 0x084
     - TABLE_DATA_LO
     - RW
     - 0
     - table word bits [31:0]
   * - 0x088
     - TABLE_DATA_HI
     - RW
     - 0
     - table word bits [63:32]
   * - 0x08C
     - TABLE_CMD
     - WO
     - 
     - [0] read the word into TABLE_DATA, [1] write TABLE_DATA into the word. Writing 3
       is a write. The write transfer completes once the table access has been done.
   * - 0x0F0
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] a link-down flit or a local link failure added a link to the fault list,
       [1] fault-list overflow, [2] a packet was dropped as unreachable, [3] a packet
       was cut
   * - 0x0F4
     - IRQ_MASK
     - RW
     - 0
     - one enable per IRQ_STATUS bit

``irq_fault`` is high while any bit is set in both IRQ_STATUS and IRQ_MASK.

A table word ``w`` holds the entries of the sixteen destinations whose y and z are
``w[3:0]`` and ``w[7:4]``: nibble ``n`` is the destination with x = ``n``.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

* A route lookup and a table access in the same cycle: the lookup wins. A table
  access that has waited 16 cycles takes the table for one cycle, and the lookup that
  it displaces is repeated later, as a lookup that meets a rewrite is.
* A table access during a rewrite waits for the rewrite to end. A later rewrite
  overwrites entries written through TABLE_CMD.
* A FAULT_ADD write and a link-down flit or a local link failure in the same cycle:
  the hardware additions are made first and the firmware's after them, so the two
  never land in one entry. A firmware add of a link that hardware adds in the same
  cycle is ignored as already listed.
* A link-down flit that names a link already listed is ignored. When the list is full
  an unlisted one is dropped, the overflow bit and its interrupt are set, and nothing
  is flooded or rewritten.
* The order in which stranded packets of different input VCs enter the re-inject
  store, and in which re-injected packets and flooded link-down flits enter the local
  port, is free. A packet is never interleaved with another on one VC.

Hardware fills free entries at any time, so an entry that firmware has read as free
may hold a new link by the time firmware writes it. Firmware therefore adds a link
only through FAULT_ADD. To remove or replace a link, it reads the entries, finds the
valid one that holds the link and writes that entry, with valid clear to remove it.
Hardware never changes a valid entry, so the entry still holds the link that firmware
read.

The link-down flits owed for a link that hardware added do not depend on its entry,
so a later write of that entry neither cancels nor changes them. An entry counts as
free only once it is invalid and all of those flits have been handed to the local
port, which takes a few tens of cycles after the addition, longer while stranded
packets are being drained. An addition that finds no other free entry in that time is
dropped as on a full list.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain.
Assert each for at least four cycles of its clock. Inside the router the reset reaches
each unit through a register of its own, so from the fourth rising edge of
``clk_router`` after ``rst_router_n`` falls every router output is quiet (valid,
ready and credits low, flit fields zero), and the units leave the reset on the third
edge after it rises.

Router reset alone (``rst_router_n`` low)
  clears the datapath, the buffers' state, the tables' valid state, the fault list,
  the counters and the configuration registers. During it no port accepts a flit,
  no credit is returned and every ``_out_ready`` is low, so the neighbours see their
  links go down. Afterwards the router stays closed until firmware writes NODE and
  sets CTRL.enable, which starts a full table rewrite. The ready outputs rise when
  the rewrite ends, and each link is brought up again by the init exchange.

  The AHB slave learns of the router reset through a two-stage synchronizer on
  ``rst_router_n``. An access to a router-domain register that starts while the
  synchronized reset is asserted completes with an ERROR response, and so does one
  that is waiting for the router when the reset arrives. An access whose address
  phase is sampled on the first or second fabric edge after ``rst_router_n`` rises
  therefore ends with ERROR, one on the fourth or a later edge is performed, and on
  the third edge either can happen. The interrupt registers answer normally
  throughout.

Fabric reset alone (``rst_fabric_n`` low)
  clears the AHB slave's control state and the interrupt registers. Traffic and
  configuration are untouched. The slave keeps ``ahb_hreadyout`` low while its
  synchronized reset is asserted, so a transfer addressed to it waits in its data
  phase and is served when the reset ends. The address-phase registers are sampled
  throughout, which lets a transfer whose address phase falls in the reset be served
  too. A register access that was crossing to the router domain when the reset came
  completes there with the address and data that it was given, because those holding
  registers are not reset. The slave starts no new router-domain access until that
  access has been acknowledged. After the reset ``irq_fault`` stays low until a new
  event.
