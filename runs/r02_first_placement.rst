r02 first placement
===================

The first run through detailed placement on the designed floorplan, with scan flops
swapped in, 16 chains stitched and clock gates mapped, at both corners.

.. code-block:: text

   slow setup WNS -480.7 ps TNS -2656036.7 ps
   fast setup WNS -407.1 ps TNS -210040.4 ps

The worst register paths start at an input port's binary read pointer, which fans
out through seven buffers (230 ps) to the 24:1 selects of the front and next
entries' flags and routes, go through the VC request into the VC allocator's
arbitration and end at its target registers: 1,422 ps against 941 ps. A second
group of violations came from the boundary constraints (scan_mode and the reset
pins timed into the AHB outputs through the reset bypass); those were constraint
errors and were fixed in the SDC.

Fixes that followed: the VC allocator was rewritten with one arbiter per output port
and a shallow path after the switch grant (r03), and the input port's request and
grant paths were restructured.
