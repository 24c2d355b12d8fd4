r03 smaller VC allocator
========================

Placement after the VC allocator rewrite (commit 95b71cf, with the input port still
in its first form), through detailed placement at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - cells after synthesis
     - 88,912
     - 77,834 (71,111 without buffers)
   * - slow setup WNS
     - -481 ps
     - -258 ps
   * - slow setup TNS
     - -2,656 ns
     - -392 ns
   * - fast setup WNS
     - -407 ps
     - +190 ps
   * - SLVT share
     - 
     - 13.4%
   * - static IR drop estimate (flow's own, placed)
     - 
     - VDD 2.56%, VSS 1.56%

.. code-block:: text

   g_port[6].u_input_port.g_vc[1].read_pointer[1]  (SDFHx1)    67 ps
   8 buffers of the read pointer's fanout                     245 ps
   front-entry select, VC request                             790 ps
   u_vc_alloc.owned[9]/D                                     1204 ps   slack -258 ps

The allocator itself now meets its share, and the path that remains is the input
port's: its binary read pointers drive the 24:1 selects of the per-entry state that
feed the allocators' requests. The next change registers everything that the
allocators see one cycle ahead, chosen by the late grant with a final 2:1 select.

The early sign-off run on this database passed lock, placement (taps), sdc,
constrained and exceptions once the ports without a budget in the specification
were given theirs in the sign-off configuration.

.. image:: img/r03_place.png
   :width: 600
