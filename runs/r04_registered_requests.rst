r04 registered allocator requests
=================================

The flow from commit 42d4ef0 (the RTL is unchanged in later commits of this
record), in its own build folder, with six threads: synthesis, floorplan, macros,
pins, power grid, scan and global placement, then the detailed placement stage.
The input port now registers everything that the allocators see, and
``UPDATE_WIDTH`` is 8.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - cells after synthesis
     - 77,834
     - 81,706 (74,380 without buffers)
   * - flops
     - 10,842
     - 11,455
   * - SLVT share after synthesis
     - 13.4%
     - 14.2%
   * - core
     - 247.91 x 165.24 um
     - 250.29 x 166.86 um, 46.0%
   * - slow setup WNS after repair_design, before timing repair
     - 
     - -623 ps, 3,395 endpoints
   * - slow setup WNS after timing repair
     - -258 ps
     - not reached (see below)

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol | Worst
     0* | ... | -622.523 |  -153844.7 |  -679166.2 |  3395 | u_vc_alloc.g_target\[3\].u_target_gate.u_icg

The input port's paths into the allocators are gone from the top of the list. The
worst endpoints are now the enables of the VC allocator's 21 target clock gates,
which the rewrite of r03 added: a gate's enable must settle before the clock edge
that it gates, and these enables depend on the VC requests and the arbitration.
The fix is to take the target registers off their own gates (a plain enable on
the flops) or to drive the gate enables from registered state only.

Timing repair at this stage ran for more than 20 minutes on its first iteration
without finishing, so this record has no figure after repair; the stage was left
running. The early sign-off run on the globally placed database of the same RTL
(the flow's own build) passed lock, placement, sdc, constrained and exceptions.

.. image:: img/r04_global.png
   :width: 600
