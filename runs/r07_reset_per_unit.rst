r07 reset register per unit, first full pass
============================================

The RTL of commit 6b15594 in its own build folder, 6 threads through placement and 8
for the clock tree. Each unit now takes the router reset through a register of its own,
and the VC allocator's state gate opens on any owner whose tail is at the front instead
of on the switch allocator's picked tail. The flow of commit 6095d20 built the clock tree
(SLVT buffers, trunk buffers at the clock pins).

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - cells after synthesis
     - 82,586
     - 83,525
   * - slow setup WNS, placed
     - -29.4 ps
     - -39.0 ps
   * - slow setup TNS, placed
     - -2.2 ns
     - -3.7 ns
   * - fast setup WNS, placed
     - +190 ps
     - +188 ps
   * - area after placement
     - 21,652 um2
     - 21,703 um2, 52%

The placed worst paths are inside the fault map, from the fault list into the rewrite's
table words, and from ``router_open`` into the local port's credit counters:

.. code-block:: text

   u_fault_map.fault_entry[0][17] -> u_fault_map.table_write_data[37]                   -39.0 ps
   u_fault_map.router_open        -> g_port[6].u_input_port.g_vc[0].g_credit.pending[4]  -35.3 ps

Clock tree
----------

With propagated clocks the tree database read -230 ps and -12.4 ns (1,064 endpoints)
before repair. The worst paths ended at the input ports' flag and route clock gates:

.. code-block:: text

   input_reset -> g_port[4].u_input_port.u_route_gate.u_icg   -229.8 ps
   input_reset -> g_port[4].u_input_port.u_flag_gate.u_icg    -184.5 ps
   input_reset -> g_port[0].u_input_port.u_route_gate.u_icg   -142.5 ps
   g_port[4].u_input_port.rc_dest -> entry_route (134 endpoints)  -102.5 ps
   u_fault_map.staged_valid -> u_fault_map.fault_entry (64)        -91.2 ps
   u_vc_alloc.owned -> u_reinject.drain_mask (19)                  -90.1 ps

The gates of a 384-register bank sit about 230 ps ahead of their registers, and their
enables carried the port's reset register through its 1,500-load buffer tree and the
write decode. Commit 84f768e enables those gates from flops only (run r08). Timing repair
after the tree had not printed its first progress line after 21 minutes and was stopped.
The r07 tree database was then taken on without setup repair, as a first pass through
global and detailed routing, GDS and sign-off, to find the faults of those stages.

.. image:: img/r07_place.png
   :width: 600
