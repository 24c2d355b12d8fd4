r01 first synthesis
===================

The first flat synthesis of the whole RTL, with the unit drafts as they first
compiled together, through the flow's synthesis stage (ORFS Yosys and ABC with the
speed script, slow corner, LVT, RVT and SLVT allowed, ``UPDATE_WIDTH`` = 16).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, macros included
     - 88,912
   * - flip-flops
     - 10,901
   * - buffers and inverters
     - 7,557 and 8,008
   * - area, macros included
     - 20,109 um2 (about 10,500 um2 of standard cells)

The plan expected about 52,000 cells. The register count explains part of it: the
per-entry flags and routes, the input, buffer-read and output registers of seven
133-bit ports, the fault-map pipeline and the re-inject tail flags come to about
10,900 flops, and ASAP7 maps a register-heavy RTL to more cells than the plan's
estimate allowed for. Unit synthesis showed that the VC allocator alone took about
10,300 cells against a plan of 1,500, because it had one 21-input arbiter and
21:1 state lookups per output VC. It was rewritten before the next placement (r03).

Unit figures at ``UPDATE_WIDTH`` 16 and 8 put the fault-map unit at 7,477 and
7,117 cells, so a width of 8 lands nearer 50,000. ``UPDATE_WIDTH`` is 8 from then on.

Not checked here: timing, which needs placement (r02).
