Coquille-RTR integration
========================

Coquille-RTR goes into the pod chip as one flat hard block of 252.77 x 169.56 um. Its
2,042 signal pins sit on all four edges, on M6 at the west and east and on M7 at the
north and south, and its supply pins are the M9 straps over the whole block. The
block routes signals on M2 to M7 and fills M8 and M9 with its power mesh, so the top
level routes nothing across it. This document gives the top level what the views
leave out. What the pins mean and how the router behaves at them is in the interface
document (*Coquille-RTR interface*).

Figures in bold brackets, such as **[final: SS mean]**, come from the final run of
each revision and are filled in once that run has been signed off. Every other figure
names the run that made it. Figures that rest on the SRAMs' typical-only Liberty or
on their abstract views are marked as estimates.

Hand-off views
--------------

``make handoff`` writes the views of the base revision from its routed database into
``build/handoff/base``. ``make handoff HANDOFF_NAME=eco HANDOFF_FLOW=<folder>
HANDOFF_SIGNOFF=<folder>`` writes those of the ECO revision from the folders of its
routed database and of its sign-off run. The target works from committed files alone
and refuses a checkout with local changes in the flow, the constraints or its own
scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``coquille_rtr.gds``
     - the revision's final GDS, as signed off
   * - ``coquille_rtr.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: every pin with
       its shape and layer, and an obstruction over the whole block on each layer that
       holds a shape (M1 to M9). The hand-off checks both against the database.
   * - ``coquille_rtr.v``, ``coquille_rtr_pg.v``
     - netlist without and with the supply pins of the cells and macros
   * - ``coquille_rtr.spef``
     - parasitics from OpenRCX with the platform's extraction rules. The rules hold a
       single process corner, so this one file serves SS, TT and FF.
   * - ``coquille_rtr_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models from ``write_timing_model``, each written in an OpenROAD session
       that loads that corner's libraries alone, with the SPEF and the functional
       constraints without their driving cells
   * - ``func_SS.sdc`` to ``shift_FF.sdc``
     - the constraints of both modes for each corner, as plain SDC that sources
       nothing: the clocks, the case analysis, drivers and loads, derates, the port
       budgets and every exception
   * - ``reports/``
     - the timing and IR-drop reports and the ``report.json`` of the sign-off run,
       which the target accepts only if that run judged the same database
   * - ``pin_order.csv``
     - each signal pin with its edge, order, direction, layer and centre. The base's
       table is committed as ``doc/pin_order.csv`` (``make pin-table``).
   * - ``clock_arrival_SS.txt``, ``_TT.txt``, ``_FF.txt``
     - mean register arrival of each clock and the range of the register arrivals
   * - ``sha256sums``, ``commit``
     - checksums of the views and the commit that wrote them

The SPEF of the hand-off trial on run r09's routed database is identical to the one
that sign-off extracted from that database, apart from its date line.

The timing models hold the functional mode, in which ``scan_en`` and ``scan_mode``
are held at 0, so these two pins have no arcs. Shift timing at the top is done with
the netlist, the SPEF and ``shift_<corner>.sdc``. The models carry neither derates nor
clock uncertainty, so the top applies its own. On the outline study's placement the
models came out identical with and without them. Every port is registered, so no arc
of the models passes through an SRAM. The SRAMs' typical Liberty, which serves every
corner, still gives the load of their clock pins on the tree.

Clocks
------

``clk_router`` (1.0 GHz) and ``clk_fabric`` (500 MHz) are asynchronous to each other
and enter at the centre of the south edge, where the block's clock trunks start. The
block crosses between them itself, so the top needs no relation between the two.

Each port budget counts from the mean clock arrival at the block's registers. So
the top must clock the registers of the link controllers, the network interface and
the AHB master at the block's clock pin arrival plus the block's mean register arrival
of the same corner. In the standalone constraints each port delay already includes
that mean, counted from the clock at the block's pin.

.. list-table:: Mean register arrival after the clock pin, and the range of the register arrivals
   :header-rows: 1

   * - corner
     - ``clk_router`` mean
     - ``clk_router`` registers
     - ``clk_fabric`` mean
     - ``clk_fabric`` registers
   * - SS
     - **[final: SS router mean]**
     - **[final: SS router range]**
     - **[final: SS fabric mean]**
     - **[final: SS fabric range]**
   * - TT
     - **[final: TT router mean]**
     - **[final: TT router range]**
     - **[final: TT fabric mean]**
     - **[final: TT fabric range]**
   * - FF
     - **[final: FF router mean]**
     - **[final: FF router range]**
     - **[final: FF fabric mean]**
     - **[final: FF fabric range]**

The hand-off writes these figures into ``clock_arrival_<corner>.txt``.
Each register is taken midway between its early and late arrival, and the clock gates
and SRAMs are left out, as in the mean that sign-off's port budgets use. The arrival
counts from the pin with no driver in front of it. Sign-off puts a ``BUFx2`` driver
in front of every input, so its own clock figures are larger by that driver's delay,
14.4 ps at SS in run r09. The Liberty views give the insertion to every sink, SRAMs
included, as the clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path``.
Where an SRAM clock pin sets one of them, it is an estimate at SS and FF.

For orientation, the hand-off trial on run r09's routed database gave a mean of
330.9 ps (SS), 267.8 ps (TT) and 236.0 ps (FF) for ``clk_router``, with registers from
271.7 to 402.6 ps at SS, and 107.0, 87.5 and 77.9 ps for ``clk_fabric``. The flow now
builds the tree of run r11, which on placement estimates brought the slow spread of
r09's tree from 96.7 to 64.4 ps.

Sign-off allows the port registers 50 ps either way from the mean. The final run puts
them **[final: port registers against the mean, SS, TT and FF]** from it, and the
top's own tree must leave room for that skew on the links.

Ports
-----

Every flit port signal is registered inside the block next to its pins, in both
directions. The input register is the first stage of the pipeline and the output
register its last, and the output register drives its pins with no logic after it.
The centre register after the crossbar is internal and sets no port budget.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 14 42

   * - pins
     - clock
     - edge, layer
     - budget outside, in and out
     - register inside
   * - ``xn_``, ``yn_``
     - router
     - west, M6
     - 400 ps
     - input register and output register of the port, beside its pins
   * - ``xp_``, ``yp_``
     - router
     - east, M6
     - 400 ps
     - as for the west ports
   * - ``zp_``, ``zn_``
     - router
     - north, M7
     - 400 ps
     - as for the west ports
   * - ``loc_``
     - router
     - south, M7
     - 500 ps
     - as for the west ports
   * - ``ahb_``, ``irq_fault``
     - fabric
     - south, M7
     - 900 ps
     - the AHB slave's registers take the inputs, and the outputs are decoded from
       its registers with no path from an input
   * - ``scan_in``, ``scan_out``
     - router (0 to 14), fabric (15)
     - south, M7
     - 400 ps (800 ps for chain 15) in func, 4 ns in shift
     - the first and the last flop of each chain
   * - ``scan_en``, ``scan_mode``
     - router
     - south, M7
     - 4 ns in shift, held at 0 in func
     - fan out to every scan flop and clock gate
   * - ``rst_router_n``, ``rst_fabric_n``
     - own domain
     - south, M7
     - see Resets
     - the reset synchronizer of the domain

Inside the block an input pin has about 500 ps to its register after the 400 ps
outside, and an output register has about 471 ps to its pin before the 400 ps outside
(*Coquille-RTR specification*, Timing budget). The constraints assume a
``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output. A top that drives
through a weaker cell or loads a pin more takes that from its own budget.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must stay low for at least four
cycles of its clock. The block bounds the path from each reset pin to its
synchronizer to one period of its clock, counted from the pin, and gives it no hold
check, so the top only has to deliver a clean level without glitches.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect at the pins
   * - ``rst_router_n``
     - From the fourth ``clk_router`` edge after the fall every router output is
       quiet (valid, ready and credits low, flits zero), so the neighbours see their
       links go down. The datapath, tables' valid state, fault list, counters and
       configuration are cleared, and the router stays closed after the release until
       firmware writes NODE and sets CTRL.enable. Register accesses to the router
       domain end with ERROR meanwhile, and the interrupt registers answer normally.
   * - ``rst_fabric_n``
     - Only the AHB slave's control state and the interrupt registers are cleared.
       Traffic and configuration go on. ``ahb_hreadyout`` stays low while the reset is
       asserted, so a transfer waits and is served after it, and ``irq_fault`` stays
       low until a new event.

In ``scan_mode`` the synchronizers are bypassed, so the reset pins act directly on the
flops that have an asynchronous reset. The interface document gives the full rules of
both resets (*Coquille-RTR interface*, Resets).

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 hold the ``clk_router`` flops
and chain 15 the ``clk_fabric`` flops. Both ends of every chain are on the south edge,
each chain's pair at its own strip of the core and chain 15 beside the AHB pins. Shift
holds ``scan_en`` and ``scan_mode`` at 1 and runs both clocks at 100 MHz, which is the
mode that sign-off times as ``shift``. Capture is not a timed mode of its own.

The scan flops (``SDFHx1``) have only an inverting output, so a chain inverts when it
holds an odd number of flops and inverters. ``make scan-shift`` simulates every chain
of the routed netlist and reports its length and polarity. The synchronizer stages and
the reset synchronizers' flops, which have an asynchronous reset, are not scanned.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each, base
     - flops in each, ECO
     - polarity
   * - 0 to 14
     - ``clk_router``
     - **[final: lengths of chains 0 to 14, base]**
     - **[final: lengths of chains 0 to 14, ECO]**
     - **[final: polarity of each chain]**
   * - 15
     - ``clk_fabric``
     - **[final: length of chain 15, base]**
     - **[final: length of chain 15, ECO]**
     - **[final: polarity]**

For orientation, run r09 stitched 11,450 flops. A placement of the same RTL with the
current flow (the outline study) has 756 or 757 of them in each of chains 0 to 14 and
107 in chain 15, and leaves 22 synchronizer stages and 4 reset-synchronizer flops out.
The wire stage adds 939 flops to the router chains.

Power
-----

``VDD`` and ``VSS`` are each 23 vertical M9 straps, 1.6 um wide, from y = 1.071 to
168.489 um. The ``VSS`` straps start at x = 5.28 um and the ``VDD`` straps at
x = 10.68 um, each net at a pitch of 10.8 um, so the two alternate every 5.4 um. The
straps are the block's only supply pins. The obstruction on M9 covers the rest of the
block, so the top feeds the straps from above them, by vias or by bumps placed over
them, and must feed every strap.

Sign-off judges the static drop inside the block with every strap fed along its whole
length, against a limit of 3% of the supply on each rail. The drop that the top adds
between its bumps and the straps comes on top of the block's share:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - static drop on ``VDD``, estimate
     - **[final: VDD drop, base]**
     - **[final: VDD drop, ECO]**
   * - static drop on ``VSS``, estimate
     - **[final: VSS drop, base]**
     - **[final: VSS drop, ECO]**
   * - power at TT, estimate
     - **[final: power, base]**
     - **[final: power, ECO]**

For orientation, run r09 dropped 1.78% on ``VDD`` and 1.47% on ``VSS`` and drew
245 mW, 205 mW of it in the SRAMs' Liberty figures. The drop takes each SRAM at the
4 mW (regfile) or 6 mW (RAM) that the sign-off limits set, and the power takes the
SRAMs from their typical Liberty, so both are estimates.

Base and ECO revisions
----------------------

The ECO revision is the base's routed database with both changes of the ECO document
(*Coquille-RTR ECO revisions*) made by script. Its pins, outline, macros and clock
tree are those of the base, and its new flops hang on existing clock leaves and join
existing scan chains. So the LEF abstract and the pin order stay the same, the
constraints differ only in the mean arrivals, and the netlists, the SPEF, the timing
views and the scan chain lengths change. The ECO revision's hand-off writes every view
afresh.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - base
     - ECO
   * - escape and regular grants at an output
     - round-robin over the input ports, so an escape packet meeting two regular
       streams gets a third of the output
     - granted in turn once the escape request has won. It may first wait for two
       regular grants.
   * - TRUNC_FLAG (0x064)
     - reserved, reads zero
     - seven sticky flags, one per port, written 1 to clear
   * - IRQ_STATUS[4], IRQ_MASK[4]
     - reserved
     - any TRUNC_FLAG bit set, a level. ``irq_fault`` gains this fifth source.
   * - added logic
     - 
     - at most 150 cells per change. ECO 1 adds 14 ``clk_router`` flops, and ECO 2
       adds 8 ``clk_router`` flops and 3 ``clk_fabric`` flops, the latter in chain 15.
       **[final: cells added and instances moved by each ECO]**
   * - sign-off
     - **[final: verdict of the base]**
     - **[final: verdict of the ECO revision]**

Firmware for the ECO revision must read TRUNC_FLAG and write the value back to clear
it when IRQ_STATUS[4] is set. The pod architects have not approved the first change.

What is not signed off
----------------------

At this commit the base revision is not signed off. Its last whole sign-off ran on
run r09, before the wire stage and the new tree, and ended open on these items:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - state in run r09
   * - setup
     - -403.6 ps in func at SS over 3,448 endpoints, on long wires from the
       buffer-read registers to the output registers. The centre register of the wire
       stage splits that path.
   * - hold
     - -15.3 ps at SS, -28.8 ps at TT and -46.9 ps at FF over 609 endpoints (input port
       registers and SRAM address pins). The SRAM pins' figures are estimates.
   * - clocks
     - port registers up to 71.3 ps from the mean at SS, over the 50 ps allowed
   * - electrical
     - 3,373 pins over the slew limit at SS and 4 over capacitance
   * - routing
     - one M3 spacing violation at the re-inject store's corner
   * - DRC
     - 653 M6.W.2 markers at the power grid's stacked vias from M5 to M8
   * - clock tree
     - 285.8 to 382.5 ps at SS, spread 96.7 ps, against 350 ps and 80 ps

The ECO revision has not been built, because its database scripts and its sign-off
configuration are not written yet. The final run's open items stand in the
repository's list of pending items with their figures: **[final: open items of the
base]** and **[final: open items of the ECO revision]**.

Some limits stay whatever the final run gives. The SRAMs have typical Liberty only, taken
at every corner with a 10% derate either way, so their timing at SS and FF and their
power are estimates. The IR drop assumes ideal feeding of every M9 strap. Scan capture
is not timed as a mode of its own, and the timing views hold the functional mode only.
