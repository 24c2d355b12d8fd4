E05 database ECOs on r27's routed layout, route lost
====================================================

``make eco-signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 12"`` ran the ECO revision on
run r27's routed and filled layout (the base's ``eco.odb``, commit 03e7ea3, RTL 51adf31):
both scripts of *Coquille-RTR ECO revisions*, each with its check and count, then the
revision's route. The machine was replaced while the revision's detailed route ran, and
every build folder and log under ``/var/cache`` went with it. The figures below are those
that the session read off the logs while they existed; nothing after the start of the
revision's detailed route was seen.

ECO 1 over its limit
--------------------

The first try stopped at ECO 1's count: **153 cells added, over the limit of 150** (139
patch gates and 14 new flops; 28 of the 40 base gates that drive a pointer's next state
stayed turned to their complement). The count refused the step as it should.

Two causes were read from the step's log and its placed layout:

* Each new flop started on its neighbour's place and was legalized together with the
  turned gates (``eco_settle_swaps``). The flops, wider than the gates, pushed turned gates
  out of their places, and a turned gate that cannot keep its place is turned back and
  read through a patch inverter instead, one cell more each.
* Two outputs (4 and 5) carried their escape grant in the inverted sense. The patch then
  inverted it once to get the grant and once more for its waiting sense, where the net as
  found already is the waiting sense.

Commit 5a31f38 settles the turned gates before any new flop exists and creates the flops
afterwards, each on its output's first pointer flop, and takes an escape grant found
inverted as the waiting sense directly. ECO 1 then ran again on the same base:

.. list-table::
   :header-rows: 1

   * - figure
     - first try
     - after commit 5a31f38
   * - base gates kept turned
     - 28 of 40
     - 34 of 40
   * - patch gates
     - 139
     - 130
   * - new flops
     - 14
     - 14
   * - cells added (limit 150)
     - 153 (count fails)
     - 144 (count passes)
   * - instances moved (limit 1%)
     - 
     - 0
   * - check against the patched RTL
     - 
     - passes, no next state differs

Two of the six gates that stay unturned are OA31 drivers, whose complement the kit does
not have in a usable size; the others are OA21x2, whose complement OAI21x1 is wider and
often does not fit where the gate stands.

Revision route, lost
--------------------

With the fix, the revision went on to ECO 2 and to the revision's route, the full
detailed route of the block on the kept guides (``flow/eco_reroute.tcl``: 503 nets
without wires, 116,480 signal wires removed). That route, and everything after it
(fill, GDS, the revision's sign-off, its scan shift and the count's broken case), was
lost with the machine. ECO 2's figures on r27 were not written down before the loss and
are not given here; on r16 it added 82 cells and moved none (*E03 database ECOs on r16's
routed layout, placed only*).

Open
----

* The revision has still not been routed, timed or signed off on any base.
* The revision needs the base's final layout, about five and a half hours from an empty
  build folder on 12 threads (run r27), and then its own full route, about 1 h 40 min.
