r19 pin channels past the macro corners
=======================================

Global routing overflowed at the re-inject store's north-west corner in r09, r14 and
r16, and r09's detailed route left its one spacing violation there. The store
stands on the south edge with its top at y = 85.1 um and its pins along its west side,
up to the top corner. The soft pin channel of each macro (5 um wide, beside the 1.08 um
keep-out) ran exactly along the macro's side, so the placer packed logic right up to
the corner, where the nets to the last pins turn north. The fix in commit d891d02 runs
each channel on past both ends of its macro by the channel's width, clipped to the core.

The run took r16's netlist (RTL 51adf31) and rebuilt macros, pins, power, scan, global
placement and placement with the new channels, on 3 threads. Both layouts were then
routed globally on their own, before any clock tree, with the flow's layer adjustments
and 10 congestion iterations, so that only the channel differs.

.. list-table::
   :header-rows: 1

   * - 
     - r16's placement (old channels)
     - channels past the corners
   * - overflow, total (M2 / M4 / M6)
     - 14 (3 / 1 / 10)
     - 2 (0 / 1 / 1)
   * - largest horizontal overflow
     - 5
     - 2
   * - congested gcells
     - 10, 8 of them at x = 157.9 um, y = 83.2 to 87.8 um
     - 2, at x = 157.9 um, y = 86.1 and 94.1 um
   * - total wire length
     - 1,159,701 um
     - 1,152,887 um
   * - placement, slow setup
     - -169.9 ps / -220.7 ns
     - -169.3 ps / -220.7 ns

The placement with the new channels was the start of run r18. There, once the tree, its
repair and the hold buffers were in, global routing overflowed again in 10 gcells, 8 of
them at the same corner: the legalizer puts those buffers into the soft channel. The
change was taken back (commit 258eb36). A blockage that also holds at legalization is
the next thing to try.
