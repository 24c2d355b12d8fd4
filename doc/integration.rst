Coquille-RTR integration
========================

Coquille-RTR goes into the pod chip as one flat hard block of 252.77 x 169.56 um. Its
2,042 signal pins sit on all four edges, on M6 at the west and east and on M7 at the
north and south, and its supply pins are the M9 straps over the whole block. The
block routes signals on M2 to M7 and fills M8 and M9 with its power mesh, so the top
level routes nothing across it. This document gives the top level what the views
leave out. What the pins mean and how the router behaves at them is in the interface
document (*Coquille-RTR interface*).

The base's figures come from run r28, a build of commit ff3797f (RTL 51adf31) from an
empty build folder. They are read from its hand-off and from the whole sign-off run on
the same layout, which is the ECO round's routed and filled layout. Run r28 is not signed
off (see What is not signed off), so its figures can still change. A few comparisons
need a timer session beside the views that neither the hand-off nor sign-off runs. Those
are still run r16's and say so. Run r29, a fresh clone on another machine, rebuilt
r28's layout with the same figures at every stage, and its sign-off and hand-off gave
r28's figures again. The ECO revision's figures come from run e07, its second build, on
r29's layout with the steps of commit 9492bde and the sizing step of 7d291f4, and from
its hand-off. Every figure names the run that made it. Figures that rest on the SRAMs' typical-only Liberty
or on their abstract views are marked as estimates.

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
   * - ``coquille_rtr_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics from OpenRCX with the platform's extraction rules, one file for each
       corner. The rules hold a single process corner, so the three files hold the same
       extraction. Each timing view is written with the file of its corner.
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
       table is committed as ``doc/pin_order.csv`` (``make pin-table``, from run r09).
       Run r28's table holds the same rows.
   * - ``clock_arrival_SS.txt``, ``_TT.txt``, ``_FF.txt``
     - mean register arrival of each clock and the range of the register arrivals
   * - ``sha256sums``, ``commit``
     - checksums of the views and the commit that wrote them

Sign-off likewise extracts identical parasitics for SS, TT and FF. Run r28's hand-off
(commit ff3797f) wrote the extraction once, as ``coquille_rtr.spef``, and that file is
identical to each of the three SPEF files of r28's sign-off apart from its date line.

On run r28 (114,979 cells) the hand-off ran with three threads, one session at a time,
beside the sign-off run. The hand-off prints the run time and peak memory of each
session, and in run r28 the sessions took 7 min 52 s together. A timing view took 83
to 96 s and 2.0 GB, the extraction 59 s and 0.8 GB and the LEF check 49 s and 0.9 GB,
and no other session needed more than 1.3 GB. The LEF check found all 2,044 pins with
their shapes and an obstruction over each of M1 to M9, and every standalone constraint
file read back into the same 6,146 constraints as its mode's own files.

The timing models hold the functional mode, in which ``scan_en`` and ``scan_mode``
are held at 0, so these two pins have no arcs. Shift timing at the top is done with
the netlist, the SPEF and ``shift_<corner>.sdc``. The models carry neither derates nor
clock uncertainty, so the top applies its own. On the outline study's placement the
models came out identical with and without them. Every port is registered, so no arc
of the models passes through an SRAM. The SRAMs' typical Liberty, which serves every
corner, still gives the load of their clock pins on the tree.

Each view of run r28 holds 3,066 arcs: 1,009 clock-to-output arcs, 1,028 setup and
1,025 hold checks, and the earliest and latest clock tree path of each clock. Besides
``scan_en`` and ``scan_mode``, two signal pins have no arc. ``loc_out_credit[2]`` is
tied low in the netlist and ``ahb_htrans[0]`` is read by nothing. The supply pins
``VDD`` and ``VSS`` also appear in each view of run r28, as inputs with no capacitance
and no arc.

The views were last checked against the timer in run r16, and the figures of this
paragraph and the next are still r16's. Neither r28's hand-off nor its sign-off
compares the views with the timer, and that comparison has not been run on r28's
netlist and SPEF. In run r16 every output was timed with the SPEF and without derates,
and its late arrival compared with the views at a 4 fF load. The views lay within -0.6
to +12.0 ps of the timer at SS and within -0.3 to +5.6 ps at FF.

Note that a clock-to-output arc holds the late arrival only. At FF in run r16 the
timer's early arrival lay 11 to 20 ps before the arc's faster edge on 918 of the 1,009
outputs, mostly because the clock reaches the register earlier. On the AHB read data and
response pins, which are decoded from several registers, it lay up to 106 ps before
(``ahb_hrdata[2]``), and at SS up to 197 ps. So the top must check hold on the
block's outputs with the netlist, the SPEF and the standalone constraints, not with
the views.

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

.. list-table:: Mean register arrival after the clock pin, and the range of the register arrivals (run r28, hand-off, ps)
   :header-rows: 1

   * - corner
     - ``clk_router`` mean
     - ``clk_router`` registers
     - ``clk_fabric`` mean
     - ``clk_fabric`` registers
   * - SS, estimate
     - 297.1
     - 260.5 to 363.5
     - 112.6
     - 106.3 to 124.4
   * - TT
     - 243.3
     - 209.5 to 308.2
     - 92.9
     - 86.4 to 104.5
   * - FF, estimate
     - 216.6
     - 182.4 to 281.3
     - 83.5
     - 76.4 to 95.3

The hand-off writes these figures into ``clock_arrival_<corner>.txt``. The mean is the
figure that the top balances to. Each register is taken midway between its early and
late arrival, and the clock gates and SRAMs are left out, as in the mean that
sign-off's port budgets use. Run r28 has 12,301 such registers on ``clk_router`` and
121 on ``clk_fabric``. The tree still drives the SRAMs' clock pins, whose load comes
from their typical Liberty, so the SS and FF figures are estimates.

The ECO revision's hand-off (run e07, commit 7d291f4) gives ``clk_router`` means of
297.2, 243.4 and 216.8 ps over 12,323 registers and ``clk_fabric`` means of 113.6, 93.8
and 84.4 ps over 124 at SS, TT and FF, within 1 ps of the base's, so a top balanced to
either revision suits both. Run r29's hand-off of the base gave r28's figures above.
Its LEF abstract and pin order are byte for byte those of the base's hand-off.

The arrival counts from the pin with no driver in front of it. Sign-off puts a
``BUFx2`` driver in front of every input, so its own means are larger by that
driver's delay. In run r28 sign-off read 311.6, 252.8 and 223.3 ps for ``clk_router``
at SS, TT and FF, which is 14.4, 9.5 and 6.7 ps above the hand-off, and 127.4, 102.7
and 90.3 ps for ``clk_fabric``. Note that the standalone constraints keep that driver
on the clock pins. A timer that reads one of them on its own therefore sees the
registers later than the mean in the port delays, by 14.4 ps at SS for
``clk_router``. Against sign-off, its inputs then gain that much inside the block and
its outputs lose it.

The Liberty views give the insertion delay to every sink, SRAMs included, as the clock
pins' ``min_clock_tree_path`` and ``max_clock_tree_path``. They come without derates.
Which sinks set them was last timed in run r16, where flops set them in every corner
and the SRAM clock pins lay inside the range (at SS from 272.8 to 397.6 ps with the
derates of the constraints, against 232.9 to 435.2 ps for the flops). Those figures are
still r16's, since run r28's sign-off reports the arrival at the registers' clock pins
but not at the SRAMs'.

.. list-table:: Insertion delay at the clock pins in the Liberty views, rising edge (run r28, hand-off, ps)
   :header-rows: 1

   * - corner
     - ``clk_router`` earliest
     - ``clk_router`` latest
     - ``clk_fabric`` earliest
     - ``clk_fabric`` latest
   * - SS, estimate
     - 253.2
     - 373.0
     - 104.1
     - 128.0
   * - TT
     - 204.1
     - 316.1
     - 84.6
     - 107.5
   * - FF, estimate
     - 178.0
     - 288.4
     - 74.9
     - 98.2

Sign-off allows the port registers of ``clk_router`` 50 ps either way from the mean,
and those of ``clk_fabric`` 100 ps. Run r28's sign-off puts the ``clk_router`` port
registers up to 58.5 ps from it at SS, 57.0 ps at TT and 56.0 ps at FF, with 8 of
1,977 over the limit at each corner, and the ``clk_fabric`` ones within 11.9 ps. The
worst is ``u_ahb_regs.u_bank.read_data[10]``, which is late (370.1 ps against a mean
of 311.6 ps at SS). The top's clock tree must leave room for that skew at the ports.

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

.. list-table:: Scan chains (base from run r28, ``make scan-shift``)
   :header-rows: 1

   * - chains
     - clock
     - flops in each, base
     - polarity, base
     - flops in each and polarity, ECO
   * - 0 to 14
     - ``clk_router``
     - 819, and 820 in chains 3, 7, 11 and 14
     - inverting, except chains 3, 7, 11 and 14
     - run e07: as the base, except chain 8 with 823 flops and chain 9 with 837, both
       inverting (ECO 1 adds 4 flops to chain 8 and 10 to chain 9, ECO 2 adds 8 to
       chain 9)
   * - 15
     - ``clk_fabric``
     - 107
     - inverting
     - run e07: 108 flops (ECO 2 adds ``irq_mask[4]``), so the chain no longer
       inverts

No chain of run r28 holds an inverter between its flops, so the polarity follows the
length. The chains hold all 12,396 scan flops of the netlist, and the shift simulation
passed on every chain with at least 884 bits checked at each ``scan_out``. In run e07
the ECO revision's chains hold all 12,419 scan flops, and its shift simulation passed on
every chain with at least 901 bits checked at each ``scan_out``. A test program for the
ECO revision must take chain 15's changed polarity and the three longer chains into
account.

Power
-----

``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, each net at a pitch of
5.4 um, so the two alternate every 2.7 um. Run r28's abstract holds 46 ``VSS`` straps
from x = 5.28 um and 45 ``VDD`` straps from x = 7.98 um (left edges), all starting at
y = 1.071 um and ending at y = 168.489 um (``VSS``) or 168.635 um (``VDD``). The
straps are the block's only supply pins. The obstruction on M9 covers the rest of the
block, so the top feeds the straps from above.

The top feeds them from the bump array of the specification (*Coquille-RTR
specification*, Supply from the top level), which has 35 bumps at a 40 um pitch with ``VDD`` and
``VSS`` alternating, in 7 columns and 5 rows centred on the die, with the first bump
at 6.39, 4.78 um. A column of bumps must lie over each edge column of regfiles, and
each bump's pad feeds the straps of its net that lie wholly under it. A 6 by 4 array
misses the drop limit.

Sign-off judges the static drop inside the block fed at the points of that array on
the M9 straps (221 on ``VDD`` and 230 on ``VSS``), against a limit of 3% of the supply
on each rail. The drop that the top adds up to its bumps comes on top of the block's
share:

.. list-table::
   :header-rows: 1

   * - figure
     - base (run r28, sign-off)
     - ECO
   * - static drop on ``VDD``, estimate
     - 15.6 mV, 2.23%, at ``g_port[1]``'s lower regfile (5.26, 128.30 um)
     - run e07, sign-off: 15.6 mV, 2.23%, at the same place
   * - static drop on ``VSS``, estimate
     - 13.8 mV, 1.97%, at ``g_port[4]``'s upper regfile (167.29, 154.37 um)
     - run e07: 13.8 mV, 1.97%, at the same place
   * - power at TT, estimate
     - 250.2 mW, 205.2 mW of it in the SRAMs
     - run e07: 250.1 mW

The power is sign-off's, on the workload test in the functional mode. It takes each
SRAM at its typical Liberty power plus the 4 mW (regfile) or 6 mW (RAM) that the
sign-off limits add, which in run r28 is 101.2 mW and 104 mW for the 22 SRAMs. The
drop takes each instance at that power, so both figures are estimates.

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
       Run e07: ECO 1 added 150 cells (6 of them hold buffers) and turned 34 base gates
       in place, ECO 2 added 84 (2 hold buffers) and turned 3; neither moved an
       instance, and the sizing step then sized 140 of the new cells.
   * - sign-off
     - not signed off. Run r28's sign-off leaves setup and hold, the clocks and the
       electrical checks open.
     - not signed off. Run e07's sign-off leaves setup and hold open (-879.1 ps at SS,
       -38.3 ps at FF), the clocks (the base's port skew and clock-pin slew) and the
       electrical checks (117 slew pins at SS, 1 capacitance pin, all on the patch's
       nets); 26 checks passed, the frozen check among them.

Firmware for the ECO revision must read TRUNC_FLAG and write the value back to clear
it when IRQ_STATUS[4] is set. The pod architects have not approved the first change.

What is not signed off
----------------------

At this commit the base revision is not signed off. The whole sign-off run on run
r28's layout passed 25 checks and left three open: the slack, the clocks and the
electrical checks. Routing, LVS, the drop and the parasitics pass, and DRC finds no
violation on the 89 windows that the deck ran on. The base's open items stand in the
repository's list of pending items with the same figures.

.. list-table:: Open items of the base revision (run r28)
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - figure
     - where it comes from
   * - setup
     - -273.8 ps at SS, 1,690 of 26,619 endpoints missing (TNS -182.8 ns), and
       -12.3 ps at TT on 4 endpoints
     - the credit read into the VC allocator, worst from
       ``g_port[1].u_output_port.credit_available[2]`` into
       ``u_vc_alloc.reserved[14]``
   * - hold
     - -7.0 ps at FF on 4 endpoints in both modes, SS and TT clean
     - traced in the table below
   * - slew
     - 8 pins over the 320 ps limit at SS (worst ``_087810_/A1`` at 381 ps), 3 at TT
       and 2 at FF, none over capacitance
     - the loads of one net, as below
   * - port registers
     - up to 58.5 ps from their mean at SS, 57.0 ps at TT and 56.0 ps at FF, with 8
       of 1,977 over the limit at each corner
     - the clock tree, worst ``u_ahb_regs.u_bank.read_data[10]`` (see Clocks)
   * - clock-pin slew
     - 75.9 ps at TT on 3 pins, against 60 ps
     - the clock tree, worst ``u_crossbar.out_flit[510]``
   * - clock-tree spread
     - 106.1 ps at SS (282.5 to 388.6 ps), against 80 ps
     - the project's clock-tree script (``make own-signoff``) on the layout's extraction

The four hold misses were traced in sign-off's FF hold report:

.. list-table:: Hold misses at FF (run r28, sign-off)
   :header-rows: 1
   :widths: 20 34 10 36

   * - from
     - to
     - slack
     - cause
   * - ``xp_in_vc[0]``
     - ``g_port[0].u_input_port.vc_hit[1]``
     - -7.0 ps
     - capture clock late, as below
   * - ``xp_in_vc[0]``
     - ``g_port[0].u_input_port.vc_hit[2]``
     - -5.3 ps
     - capture clock late, as below
   * - ``yp_in_flit[68]``
     - ``g_port[2].u_input_port.in_flit_q[68]``
     - -0.9 ps
     - an input path, not traced further
   * - ``u_vc_alloc.g_target[3].vc_q[1]``
     - ``u_vc_alloc.owned[3]``, scan input
     - -0.6 ps
     - a buffer of the slew session, as below

Both ``vc_hit`` registers hang on the clock leaf ``clkbuf_leaf_238_clk_router_regs``,
which reaches them at 274 ps on the check's late clock path. The input delay counts from
the register that sign-off takes for the mean, ``g_port[1].u_input_port.in_flit_q[17]``,
whose mean arrival at FF is 223.3 ps. The same check takes that register at its early
arrival of 206 ps. The two misses therefore come from the skew between these port
registers and the mean that the port budget counts from, not from a short data path.
The last miss passes through ``reslew_buffer4``, which the ECO round's slew session
after the hold session put beside ``vc_q[1]`` of target 3, where a larger flop would
have cut its hold slack.

All 8 slew pins at SS are loads of the net ``_005092_``. Its driver is
``reslew_buffer2``, a ``BUFx4f_ASAP7_75t_R`` that the same session put beside
``g_port[6].u_input_port.br_flit[108]``, and the net has 9 far loads. Of these items the
port registers' skew (see Clocks) bears on the top's clock tree.

The ECO revision was built twice, on r28's layout (run e06, commit 2e09c76) and on
r29's (run e07, with the scan links kept, the steps' hold buffers and the sizing step):
both steps, the route of the whole block on the kept guides (0 router markers) and the
whole sign-off. Run e07's sign-off leaves three classes open, which stand in the same
list under ``coquille_rtr_eco``:

* Setup at SS, -879.1 ps on 1,772 endpoints (e06: -1,242.5 ps), from ECO 1's new flop
  ``u_switch_alloc.escape_last[3]``, whose output drives 63.0 fF, through patch gates
  into the output ports' credit registers; -426.1 ps at TT, -192.3 ps at FF; -23.8 ps in
  the shift mode through a gate of ECO 2.
* Hold, -38.3 ps at FF on 10 endpoints, -25.1 ps at SS and -32.8 ps at TT, worst on the
  scan link into ``u_ahb_regs.u_bank.access_request[2]``, which ECO 1's hold step
  could not buffer once its 150 cells were spent.
* 117 slew pins at SS and 1 capacitance pin, each on a net of the patch.
* The clocks: the base's port skew and clock-pin slew, unchanged by the ECOs.

ECO 1's cells sit at the mean of the cells they join, tens of microns from their loads,
and buffering their nets would need cells that its limit of 150 no longer leaves.

Some limits stay whatever the final run gives. The SRAMs have typical Liberty only, taken
at every corner with a 10% derate either way, so their timing at SS and FF and their
power are estimates. The IR drop takes ideal supplies at the bump points. Scan capture
is not timed as a mode of its own, and the timing views hold the functional mode only.
