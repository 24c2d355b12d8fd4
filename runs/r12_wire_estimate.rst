r12 wire estimate before global routing
=======================================

r11 read -9.7 ps of setup after the tree on placement estimates and -387.4 ps at global
routing. Until repair before global routing sees the wires that the router will build, it
works on the wrong circuit. These trials looked for the cause and set the estimate that the
flow now uses. Each ran on 4 or 8 threads from a placement of the flow, followed by
``global_route`` with the flow's layers, adjustments and ten congestion iterations and
``estimate_parasitics -global_routing``. Clocks are ideal throughout, so the figures
compare wires alone. The study scripts were run by hand and are not part of the flow.

Where the wires go
------------------

On the RTL of 84f768e with the flow of e614c31, placement read -45.8 ps (TNS -8.2 ns)
and global routing of the same placement -249.4 ps (TNS -185.8 ns, over 2,000
endpoints). Per-layer RC is not the cause. Over the 3,830 two-pin nets longer than
30 um, the routed capacitance is 1.03 times the estimate (median) and the routed
resistance 0.61 times, because long nets also use M4 to M6. The router's per-unit RC,
weighted by the length on each layer, comes to 28.8 ohm/um and 0.173 fF/um against
the platform's average of 32.3 and 0.173.

Length is the cause. The routed length of the signal nets is 1.23 times their
half-perimeter in all, but for nets over 20 um the ratio is 1.10 at the median, 1.73
at the 90th percentile and 3.1 at the 99th, and the excess sits over the centre of
the die, where the crossbar, the allocators and every port's traffic meet:

.. code-block:: text

   routed length minus half-perimeter, um, by net centre (north at the top, 10 x 6 tiles)
       0    700   -400   -700   -700   -300   -800   -600      0      0
     100   2000   1400   1500    700   3900   1400   1100   1300   -100
     300   2000   4100   7500   8300  13000   9400   3200   3700    300
     100    800   2800   6800   6600   7000  12300   2900   1300    100
     300   1400   2100   1800   2300   2200   -300   2100    800    100
       0    200    200    400   1600   -700      0    800    200      0

Long nets there run 7% over their east-west span on the horizontal layers but 40%
over their north-south span on the vertical ones: they climb and step sideways to find
horizontal room in the crowded centre. The worst 50 endpoints of the router clock cross
300 to 450 um of half-perimeter each, and their routed wire is 1.28 times that at the
median and up to 1.91 times on the output flit paths; 40 to 50% of it is on M2 and M3.
One path of them:

.. code-block:: text

   to g_port[1].u_output_port.credit_count[7]          placement   global route
   wire7337 (BUFx16f) load                                26.8 fF        43.5 fF
   _104117_ (AND3x4) load, 11 pins                        22.4 fF        36.6 fF
   _104130_ (AOI211x1) stage delay, with its input wire   91.5 ps       201.8 ps
   slack                                                 -27.4 ps      -240.1 ps

A Steiner estimate cannot see such detours, and a slow path that crosses the die twice
is hit the hardest, since wire delay grows with the square of length.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - trial
     - placement WNS / TNS
     - global route WNS / TNS
   * - flow as it was (signal RC at the platform's average)
     - -45.8 ps / -8.2 ns
     - -249.4 ps / -185.8 ns
   * - the same with ``global_route -resistance_aware``
     - same placement
     - -245.6 ps / -166.5 ns
   * - placement density 0.50 for 0.60
     - -54.6 ps / -10.0 ns
     - -295.7 ps / -193.1 ns
   * - repair on global-route parasitics from placement
     - same placement
     - -191.9 ps after ``repair_design`` (6 min); ``repair_timing`` made no pass in
       5 min and was stopped
   * - placement repair with the signal RC scaled by 1.3
     - -129.9 ps / -74.2 ns
     - -192.3 ps / -99.5 ns
   * - scaled by 1.5
     - -234.3 ps / -357.8 ns
     - -254.4 ps / -186.3 ns
   * - capacitance by 1.6, resistance by 1.2
     - -150.5 ps / -188.3 ns
     - -226.0 ps / -140.9 ns
   * - scaled by 1.5, RTL with the wire stage (commit 2578d8a)
     - -148.5 ps / -200.4 ns
     - -129.7 ps / -86.5 ns

Spreading the cells lengthened every net and did worse. Resistance-aware layer
assignment changed little. Repair on global-route parasitics is what the global-route
stage does, and is far too slow to start from.

The flow now scales the platform's signal wire resistance and capacitance by 1.5 for
every setup estimate before global routing (``WIRE_ESTIMATE_SCALE`` in
``flow/config.mk``, ``set_parasitics`` in ``flow/common.tcl``). On the wire-stage
netlist, placement then reads -148.5 ps against -129.7 ps at global routing of the same
placement, 13% apart, where the old estimate was 5.4 times too light. Over the whole
design the scaled estimate is pessimistic (TNS -200 ns against -87 ns), so it costs
some area in repair. Hold repair keeps the platform's average, which is the lighter and
so the safer estimate for hold.

Note that the scaled repair did not gain slack at global routing on the old netlist
(-254.4 against -249.4 ps): the paths are too long for any repair at 1 ns, and the
estimate only makes their size visible early.

Endpoint classes
----------------

Failing setup endpoints of the wire-stage netlist at placement (scaled estimate), by
the units of the start and end register:

.. code-block:: text

   start -> end                                   endpoints   worst ps
   port.u_output_port -> port.u_input_port             1170     -148.5
   u_vc_alloc -> u_vc_alloc                              59     -147.3
   port.u_input_port -> u_vc_alloc                       10     -146.4
   port.u_output_port -> port.u_output_port             123     -143.0
   u_fault_map -> port.u_input_port                     199     -142.7
   port.u_output_port -> u_vc_alloc                       8     -139.0
   u_ahb_regs.u_bank -> u_fault_map                      65     -137.8
   u_ahb_regs.u_bank -> port.u_input_port               620     -137.3
   port.u_input_port -> port.u_input_port               194     -137.0
   u_fault_map -> u_fault_map                           104     -136.5
   port.u_input_port -> u_crossbar                       64     -120.4
   port.u_input_port -> u_reinject                       92     -111.5

The output flit registers no longer appear: the crossbar's centre register takes 64
endpoints at -120 ps, where the old netlist's output flit paths reached -249 ps. The
largest class is the switch allocation's read of each output's credits and link
control into the input ports' buffer read address, from one edge of the die through
the centre to another.

Not done
--------

The study scripts (net lengths by layer from ``grt::route_layer_lengths``, the endpoint
classes) were run by hand. The layout was not routed in these trials.
