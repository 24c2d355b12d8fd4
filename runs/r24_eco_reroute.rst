r24 ECO round routed again on the kept guides
=============================================

The routed ECO round on run r16's final layout, with the route of commit 4d0f69a
(``flow/eco_reroute.tcl``): every signal wire is taken off and the whole block is
routed again along the guides that the layout carries, then ``flow/eco.tcl`` fills it
and extracts it (commit ba287d9). The two repair sessions are those of run r21, whose
databases were kept in r16's build folder: 337 hold buffers at FF and 146 slew buffers
at SS, 483 new cells in all, which left 897 nets without wires. Each session was started
by hand in that folder (its stage hashes are older than the scripts).

Guides
------

The repair sessions run ``global_route -start_incremental`` before their edits and
``-end_incremental`` after them, and the database keeps the guides. Read back from the
slew session's database and compared net by net with r16's final layout:

.. code-block:: text

   nets 117,181 in r16's final layout, 117,664 after the round
   guides unchanged 116,794, changed 387, new 483
   nets without wires 897, each with guides that reach every one of its cells

So the incremental global route gave new guides only to the nets that the repair changed
or made, and did not route the block again: the router follows r16's global route, on
which the repair was timed (through r16's routed extraction).

Route
-----

``detailed_route`` of the whole block on 12 threads, the machine otherwise idle apart from
lighter sessions. The first run reached 0 markers and then failed on its last lines: the
script had been edited while it ran, and OpenROAD reads a script command by command, so
it met the edited text (``invalid command name "_report"``) before writing the database.
It was run again, unchanged from the committed script, with the same result:

.. code-block:: text

   65909 22205 20084 2851 821 365 271 224 171 132 57 18 4 2 2 2 0
   ECO: the route left 0 router markers
   [INFO DRT-0267] cpu time = 20:04:49, elapsed time = 02:10:19, memory = 35885.51 (MB), peak = 44549.33 (MB)

The first run had the same markers at every iteration and took 2 h 21 min (peak 44.0 GB).

r16's own route of the same block took 22 iterations and 2 h 58 min (63,904 markers after
the first); the round's route is a full route, and costs as much.

Sign-off on the round's layout
------------------------------

``signoff run signoff/coquille_rtr.toml --only timing,routing -j 12`` on ``eco.odb``
(sign-off extracts the layout itself), against r16's whole run:

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (final layout)
     - r24 (after the ECO round)
   * - setup, func, SS
     - -218.9 ps, 1,949 endpoints
     - -220.1 ps, 2,131 endpoints (TNS -192.5 ns)
   * - hold, SS
     - -9.3 ps, 1 endpoint
     - passes
   * - hold, TT
     - -35.7 ps, 9 endpoints
     - -10.5 ps, 2 endpoints
   * - hold, FF
     - -52.0 ps, 101 endpoints
     - -17.0 ps, 11 endpoints
   * - slew pins over the limit, SS / TT / FF
     - 204 / 30 / 16 (worst 0.646 ns)
     - 17 / 1 / 0 (worst ``wire37716/A``, 0.458 ns)
   * - capacitance pins over the limit
     - 1 (``_125839_/Y``, 24.5 fF against 23.0)
     - 1 (the same pin, 25.0 fF at SS)
   * - port registers from the mean, SS / TT / FF
     - 101.5 / 94.4 / 91.5 ps
     - 97.0 / 90.1 / 87.4 ps (44 of 1,977 over 50 ps at SS)
   * - clock-pin slew at TT
     - 73.6 ps, 1 pin
     - 76.4 ps, the same pin (``u_crossbar.out_flit[510]``)
   * - own clock-tree script, on the layout's extraction
     - 272.6 to 430.3 ps, spread 157.7 ps at SS, 140.5 ps at FF
     - 272.2 to 428.4 ps, spread 156.2 ps at SS (2,530 sinks over 350 ps), 139.3 ps at FF
   * - router markers
     - 0
     - 0

The run gave SIGNOFF PARTIAL with routing, parasitics, corners, sdc, constrained and
exceptions passing and slack, clocks and electrical open (22 min on 12 cores). The
whole sign-off, the own scripts other than the clock-tree script (``make clock-tree`` on
``eco.odb`` and ``eco.spef``), and ``runs/signoff.csv`` were not run on this layout: the
clean build's detailed route took the machine's memory after it.

The worst hold path left is a scan shift, ``g_port[1].u_input_port.br_flit[106]/QN`` to
``g_port[3].u_input_port.br_vc[0]/SI``, the same in both modes. The two worst slew pins
are inputs of ``wire*`` buffers, the names that the resizer's ``repair_design`` gives; when
they were inserted was not traced. The capacitance pin is the one that the slew session
left (r21: one capacitance pin after it). Setup moved by 1.2 ps; the reason was not
traced, but the round added only hold and slew buffers and the new route follows r16's
guides.

.. image:: img/r24_eco.png
   :width: 600

What this decides
-----------------

The round converges when the router is given guides for every net and routes the whole
block: the same router that left 601 and 2,010 markers routing the changed nets among
held wires (r21) reached none here, in the time of a first route. The round is now in
the chain to GDS (commit ba287d9): sign-off, the hand-off, the scan and drop scripts and
the ECO revision read ``eco.odb``. Its cost is a second full detailed route, about
2 h 10 min on 12 threads at a peak of 44.5 GB, which the machine can run only alone.

Hold at FF and TT and the slew misses fell by most of their number but are not gone.
Each ECO session repaired on the route stage's extraction; the new wires of the round
differ from that, and a second round would repair on the round's own extraction
(``eco.spef``) at the cost of another full route.

Cause of the misses left (read after the run)
---------------------------------------------

Read afterwards from sign-off's layout and extraction of this run and of r16, in OpenROAD
sessions of the sign-off's libraries, constraints and SPEF for FF and SS (scripts under
the build folder, not committed):

- Hold at FF. The clock arrival at each of the 12,444 register clock pins moved by
  +1.0 ps on average between r16 and r24 (from -4.2 to +8.6 ps), so the round's new
  clock wires do not explain the misses. Four of the eleven are scan inputs whose driving
  output lost its load in the slew session: in r16 the net ``_006687_`` ran from
  ``g_port[1].u_input_port.br_flit[106]/QN`` to eight logic inputs and the scan input of
  ``g_port[3].u_input_port.br_vc[0]``; in r24 it holds the QN, that scan input and the
  new buffer ``wire37746`` (BUFx3), which took the eight far loads. The QN turned fast,
  and the scan input, ``clkbuf_leaf_54`` against the launch's ``clkbuf_leaf_55`` (50 ps
  later), went from over +30 ps in r16 to -17.0 ps. The slew session ran after the hold
  session, so nothing repaired it. The other misses are input ports' paths (credits into
  ``credit_pulse``, flits into ``in_flit_q``, -6.8 to -0.3 ps), which the hold session
  had left at +10 ps or more on the route stage's extraction.
- Slew at SS. Each of the 17 pins is on a net driven by the QN of an ``SDFHx1`` scan
  flop (``br_flit[124]``, ``access_read_data[56]``, ``[44]``, ``[0]``, ``br_flit[120]``,
  ``br_flit[75]``), whose load is a repeater of the resizer 25 to 40 um away (30 fF on
  ``_006565_``) and a neighbour's scan input. ``DONT_USE_CELLS`` holds the ``SDF*``
  family, so the resizer could not size the flop, and its own estimate of the segment
  did not see the miss.
- Capacitance. ``_125839_`` (AOI21x1, the largest AOI21) drives two BUFx6f repeaters over
  22.7 fF of wire: 25.0 fF against 23.0; no larger cell exists for the resizer to take.

The round was changed for these causes (commit 113e175): the slew session runs first,
sizes such scan flops up while their wires and extraction still hold and puts a buffer
beside a driver over its capacitance limit that has no larger size; the hold session
follows, times the changed nets without the old extraction, and repairs to 20 ps.
