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
