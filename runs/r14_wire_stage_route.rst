r14 wire stage, routed
======================

The first routed run of the RTL with the wire stage and the input port's repeated-lookup
fix (RTL of commit 51adf31, 85,668 cells and 10,027 um\ :sup:`2` after synthesis), with
the flow of commit fe8f8b3: the scaled wire estimate of run r12, the outline fixed at
the freeze's 250.61 x 167.40 um core (46.8% starting utilization), the tree of run r11
(the split branches of run r13 came too late for it) and the power grid of run r09. It
was built from the synthesis on 8 threads, and detailed routing on 12. The stage hashes
were not renewed by hand.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - hold
     - what it added
   * - placement (scaled estimate)
     - -169.9 ps / -220.7 ns
     - 
     - 10,652 buffers in 2,294 nets, 1,011 in timing repair
   * - cts stage, before repair (propagated clocks, pessimism removal off)
     - -233.3 ps / -444.4 ns
     - -77.7 ps fast
     - 
   * - cts stage, after repair (sign-off's constraints)
     - -173.8 ps / -230.1 ns
     - -46.0 ps slow, -48.0 ps fast (port paths)
     - 566 setup buffers, 13,149 hold buffers (+4.1% area)
   * - hold stage (fast corner, ports)
     - 
     - +4.3 ps fast
     - 3,534 hold buffers
   * - global route, before repair
     - -267.0 ps / -249.5 ns
     - -18.7 ps slow, -91.3 ps fast
     - 
   * - global route, after repair
     - -182.1 ps / -159.1 ns
     - -21.2 ps slow, -70.2 ps fast
     - 164 slew buffers, 308 setup buffers (setup repair -291.1 to -193.2 ps)
   * - detailed route (flow's extraction)
     - -249.1 ps / -245.1 ns
     - -23.2 ps slow, -76.7 ps fast
     - 0 violations after 11 iterations, 56.5 min on 12 threads, peak 39.4 GB

The scaled estimate held its promise before the tree: placement read -169.9 ps and
the cts stage, with the tree, -233.3 ps before its repair; global routing then read
-267.0 ps. After the cts stage's repair, which reached -194.8 ps on its own estimate,
global routing read 72 ps worse. Part of that is the tree: the trunk nets detour round
the crowded centre just as the signal nets do (run r13 measured 27 ps on the register
root of r09's tree).

Hold repair on global-route parasitics made no pass in ten minutes, as in r11, and the
stage was stopped and run again without it (commit fe8f8b3). The slow
corner's port hold is therefore repaired by no stage in this run, and the fast corner's
register hold is left at -70 ps by global routing.

Global routing left 15 congested gcells after ten iterations, most of them at the
re-inject store's north-west corner (157.9 to 158.5 um, 83.2 to 86.1 um), where r09's
last routing violation sat.

Routing and sign-off
--------------------

The router went from 45,613 markers after its first iteration to 12,135, 11,259, 916
and 196, and to none in the 11th. The M3 spacing violation that r09 had left at the
re-inject store's corner did not come back, but its cause was not changed: the keep-out
and blockages there are as before, and global routing still crowds that corner.

The GDS came from the finish rule's own commands, run by hand: a second ``make`` in the
same build folder (``make own-signoff``) had raced with ``make finish`` over the stage
hash files, and that ``make finish`` stopped without touching a stage. Then
``signoff run signoff/coquille_rtr.toml --record`` judged the routed database and its
GDS in both modes at SS, TT and FF, and ``make own-signoff`` ran the own scripts on the
same database.

.. code-block:: text

   SIGNOFF FAIL coquille_rtr (not signed off): 23 passed; failed: routing; open: drc,
     slack, clocks, electrical
   setup/func/SS  -0.24909 ns, g_port[4].u_output_port.credit_available[2]$_SDFF_PP0_/QN to
     u_vc_alloc.reserved[9]$_SDFF_PP0_/D; 2272 of 26619 endpoints miss, by 244.6 ns in all
   hold/func/FF   -0.076719 ns, g_port[6].u_output_port.credit_count[4]$_SDFF_PP0_/QN to
     g_port[6].u_output_port.credit_available[0]$_SDFF_PP0_/D; 729 of 26606 endpoints miss
   port_skew/func/SS/clk_router  0.079672 ns (at most 0.05),
     u_fault_map.link_up_registered[1]$_DFF_P_/CLK at 0.412, mean 0.3323; 178 of 1977 over
   rule/M6.W.2    649 of 'Max. vertical width of M6 : 640nm'
   routing: nothing fails under the pending row coquille_rtr:routing: remove the row

Routing failed only because its pending row had nothing left under it; the row is
removed. The own scripts passed, 10 of 10 with their broken cases, the clock-tree
check among them for the first time (278.8 to 335.9 ps, spread 57.0 ps at the slow
corner, 54.9 ps at the fast one; 12,396 scan flops in 16 chains, longest 820).

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r14
   * - setup, func, SS
     - -403.6 ps, 3,448 endpoints
     - -249.1 ps, 2,272 endpoints
   * - setup, func, TT and FF
     - +14.9 and +134.9 ps
     - +0.5 and +111.4 ps
   * - hold, SS / TT / FF
     - -15.3 / -28.8 / -46.9 ps (609 at FF)
     - -26.8 / -54.4 / -76.7 ps (729 at FF)
   * - router violations
     - 1
     - 0
   * - DRC (M6.W.2)
     - 653
     - 649
   * - port registers against the mean, SS
     - 71.3 ps, 144 over
     - 79.7 ps, 178 over
   * - clock-pin slew at TT
     - 124.6 ps, 31 pins
     - 77.8 ps, 17 pins
   * - slew pins at SS, capacitance pins
     - 3,373, 4 to 5
     - 350, 0
   * - own clock-tree check
     - 285.8 to 382.6 ps, spread 96.7 ps, fails
     - 278.8 to 335.9 ps, spread 57.0 ps, passes
   * - cells (routed), cell area, power
     - 106,410, 13,728 um2, 245 mW
     - 111,400, 14,704 um2, 249 mW

Endpoint classes
----------------

The failing setup endpoints of the routed database at SS on the flow's own extraction,
by the units of their start and end registers (the same study script as run r12):

.. code-block:: text

   start -> end                                   endpoints   worst ps
   port.u_output_port -> u_vc_alloc                      42     -249.1
   port.u_output_port -> port.u_input_port             1303     -238.7
   port.u_output_port -> port.u_output_port             124     -186.1
   u_ahb_regs.u_bank -> port.u_input_port                79     -156.3
   port.u_input_port -> u_vc_alloc                       72     -151.9
   u_vc_alloc -> u_vc_alloc                              45     -140.4
   u_fault_map -> u_fault_map                            94     -106.8
   port.u_output_port -> u_switch_alloc                  13     -104.0
   top -> port.u_input_port                              70      -93.1
   port.u_input_port -> u_crossbar                       49      -65.5
   u_fault_map -> port.u_input_port                     132      -55.4

The wire stage did what it was for: no path ends at an output flit register any more,
and the first half of the split path, into the crossbar's centre register, misses by
65.5 ps on 49 endpoints. What remains is the read of each output port's credits
(``credit_available``) by the input ports' switch allocation and by the VC allocator.
An output port sits at its own edge, so these paths leave one edge, cross the
allocators in the centre and end at another edge's buffer read address or in the
allocator, through about 20 gates. The next attempt moves that state to where it is
read: the credit counters beside the allocators rather than at the edge, with only
the credit input register at the pins.

Hold was not repaired on the routes (see above), and the fast corner's misses are
register paths inside the output ports, which the cts stage had repaired on placement
estimates. The slow corner's port hold (zp_link_up) is repaired by no stage.

Not done
--------

No routed ECO round ran on this layout (run r15 shows why). The layout picture was
made by ``flow/picture.tcl`` with the same commands as ``make picture``. The electrical
slew misses were not traced to their nets beyond the worst.

.. image:: img/r14_route.png

