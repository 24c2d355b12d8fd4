r05 placed timing with the finer M9 mesh
========================================

The flow of the RTL of commit 42d4ef0 (``UPDATE_WIDTH`` 8) through detailed
placement with timing repair, at both corners, in the flow's own build folder, with
the M9 strap pitch halved to 10.8 um (commit of this record). Synthesis took 8 minutes,
the stages through global placement 12, and detailed placement with repair 24.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r05
   * - cells after synthesis
     - 77,834
     - 81,706
   * - slow setup WNS
     - -258 ps
     - -72 ps
   * - slow setup TNS
     - -392 ns
     - -10.4 ns (374 endpoints)
   * - fast setup WNS
     - +190 ps
     - +176 ps
   * - area after placement
     - 21,147 um2, 52%
     - 21,537 um2, 52% (9,202 repair buffers)
   * - SLVT share after placement
     - 
     - 10.2%
   * - static drop, flow's own estimate at typical, default activity
     - VDD 2.56%, VSS 1.56%
     - VDD 1.66%, VSS 1.23%

The drop estimates for the three grids tried, with the macros at 4 and 6 mW and
about 169 mW in all:

.. list-table::
   :header-rows: 1

   * - M8 straps
     - M9 pitch
     - VDD
     - VSS
   * - 1.6 um every 10.8 um
     - 21.6 um
     - 3.63%
     - 1.66%
   * - 0.8 um every 5.4 um
     - 21.6 um
     - 2.98%
     - 1.57%
   * - 0.8 um every 5.4 um
     - 10.8 um
     - 1.66%
     - 1.23%

The worst points are the supply pins of the east column's regfiles.

The worst paths start at the fault map's rewrite flag, which crosses the block into
the VC allocator (about 30 stages, 10 of them buffers):

.. code-block:: text

   u_fault_map.table_write -> u_vc_alloc.owned[9]                          -71.9 ps
   u_fault_map.table_write -> u_vc_alloc.g_target[18].u_target_gate.u_icg  -69.4 ps

Both ends call for an RTL change: register the rewrite state close to the
allocator, and drive the target clock gates' enables from registered state only.
The target of about -50 ps is not met yet. A first clock-tree trial on an earlier
placed database built the tree, but its timing repair had not finished its first
pass after 25 minutes and was stopped; routing was not run.

.. image:: img/r05_place.png
   :width: 600
