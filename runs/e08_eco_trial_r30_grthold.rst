e08 both ECO steps on r30's globally routed layout (trial)
==========================================================

ECO 1's patch was repaired so that a contest starts only where both classes bid at an
output in one cycle (F7 in *Design review*), which changed its gate module and database
script. No routed layout of revision 1.1 existed yet, so both steps ran on run r30's
layout after hold repair on the global route (``grthold.odb``, commit 4dfd527, the RTL of
the head), to see the probes found, the check against the patched RTL and the count
before the base is routed:

.. code-block:: text

   make eco-step-eco1_alternate ECO_START=<r30>/flow/grthold.odb ECO_BUILD=<trial> NUM_CORES=2
   make eco-step-eco2_trunc_flag ECO_START=<r30>/flow/grthold.odb ECO_BUILD=<trial> NUM_CORES=2

This layout has global routes and no detailed wires or fill, so the hold buffers were
judged on placement estimates, as the steps always judge them, and nothing was routed.
No figure here is a figure of the ECO revision.

ECO 1
-----

``eco_match.py find`` found all 70 probe bits on the layout's netlist: of the 49 bids, 8
only in the inverted sense (bits 18, 19, 25, 30, 32, 41, 46 and 47) and bit 48 only as
the OR of two nets; the escape grant of output 2 only inverted and that of output 4 only
as a pair. The seven input ports' classes were each found in their true sense.

The first run of the repaired module (commit c4be5f4) mapped 135 gates: 28 of the 42
pointer bits were read inverted after their driving gate was turned, and the other 14
took two gates each. With 14 flops and 2 probe gates that made 151 cells, and
``eco_count.tcl`` refused the step (151 cells added, over 150) before any hold buffer.

For a pointer bit whose next state stays in its true sense, the module now reads the
pointer in its true sense through the inverter that the base already has on the flop's
output, where there is one, and selects with one AO22 (commit cc03d69). 8 of the 14 bits
had such an inverter. The second run:

.. code-block:: text

   eco1: 127 gates of 127 mapped
   eco1: 143 cells added
   eco1: hold round 1, 105 changed flop inputs, 5 buffers added
   eco1: 5 hold buffers, worst hold of the changed flop inputs 20.4 ps on placement estimates
   cells added: 148 (at most 150)
   instances moved: 0 (at most 1246, 1% of the placed instances)
   gates turned or resized in place: 28
   check PASS: 0 differences

The check compares the step's netlist with the RTL carrying the patch by simulation
(``eco_match.py check``); it found no difference.

ECO 2
-----

On ECO 1's layout:

.. code-block:: text

   eco2: 58 gates of 58 mapped
   eco2: 69 cells added
   eco2: 3 hold buffers, worst hold of the changed flop inputs 21.7 ps on placement estimates
   cells added: 72 (at most 150)
   gates turned or resized in place: 3
   check PASS: 0 differences

What this leaves open
---------------------

ECO 1 keeps 2 of its 150 cells after 5 hold buffers on this layout; the routed base will
give its own probes, turned gates and hold buffers. The sizing step, the route, the GDS
and the sign-off of the revision did not run.
