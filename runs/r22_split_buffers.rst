r22 split buffers beside their parent
=====================================

Run r16's routed clock tree reaches the port registers up to 101.5 ps after their mean
at SS. The latest of them hang below ``clkbuf_split_23``, one of the buffers that the tree
stage adds for loads more than 35 um from their buffer. It stood at its loads' centre,
50 um from its parent ``clkbuf_3_4_0``, so the long wire sat on the parent's net, which
already carried 9 loads and 308 um of wire. The same stage, timed three ways on r16's
layout (slow corner, ``g_port[2].u_output_port.credit_pulse[1]``):

.. list-table::
   :header-rows: 1

   * - parasitics
     - ``clkbuf_split_23`` stage
     - its sibling ``clkbuf_5_18_0``
     - clock pin of the register
   * - placement estimate (the tree stage's)
     - 64.6 ps
     - 
     - 343.8 ps
   * - global route (``grt_slow.spef``)
     - 110.9 ps
     - 
     - 431.1 ps
   * - routed extraction (``route.spef``)
     - 126.6 ps
     - 40.1 ps
     - 450.5 ps

The placement estimate that the tree stage balances on reads long clock wires at about
half their routed delay. The own clock-tree script read r16's final layout on the same
estimate and found 80.1 ps of spread. On the routed extraction the same
script reads 157.7 ps (272.6 to 430.3 ps, 2,323 sinks over 350 ps).

The change (commit 711ca49) places each split buffer within 8 um of the buffer it splits,
towards its loads, so that the long wire is on the split buffer's own net. The stages
tree, cts, hold and grt of the flow at that commit ran on r16's placement on 4 threads,
and the own clock-tree script read both global routes with their own SPEF:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - r16
     - r22
   * - clock spread, slow
     - 151.1 ps (275.8 to 427.0)
     - 142.3 ps (278.0 to 420.4)
   * - sinks over 350 ps
     - 3,457
     - 2,927
   * - port registers against the mean
     - -40.1 to +75.0 ps
     - -33.5 to +78.1 ps
   * - setup after repair, slow
     - -173.8 ps, TNS -187.6 ns
     - -131.8 ps, TNS -121.3 ns
   * - hold after repair
     - -22.2 ps slow, -53.5 ps fast
     - -8.0 ps slow, -60.1 ps fast
   * - hold buffers in the cts stage
     - 9,116
     - 12,842
   * - congestion markers
     - 10
     - 12

The split buffers take 9 ps off the spread and 530 sinks off the late ones, but the port
registers stay as far from the mean. The setup gain at global route is larger than the
clock change explains, and r18 showed swings of this size from small tree changes, so it
is not counted on. The change is kept because it removes the long wire from the parents'
nets. What is left is that the tree is built and trimmed on a clock-wire estimate that
is about half the routed delay on long nets; timing the trim on global-route parasitics
is the next step for the clock class. Not routed.

.. image:: img/r22_grt.png
   :width: 100%

The globally routed layout of r22 (``make picture PICTURE_STAGE=grt``).
