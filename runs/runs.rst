Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V,
100 C) with ideal clocks unless the row says otherwise; area counts standard cells
and macros. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 10 10 8 8 8 14

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `r01 first synthesis <r01_first_synthesis.rst>`_
     - first unit drafts
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 20,109
   * - `r02 first placement <r02_first_placement.rst>`_
     - first unit drafts
     - detailed placement
     - -481
     - -2,656
     - not judged
     - 
     - 
     - 21,192
   * - `r03 smaller VC allocator <r03_vc_allocator.rst>`_
     - 95b71cf with input port drafts
     - detailed placement
     - -258
     - -392
     - not judged
     - 
     - 
     - 21,147
   * - `r04 registered requests <r04_registered_requests.rst>`_
     - 42d4ef0
     - detailed placement, before timing repair
     - -623
     - -154
     - not judged
     - 
     - 
     - 19,552 after synthesis
   * - `r05 placed timing <r05_placed_timing.rst>`_
     - 42d4ef0
     - detailed placement with timing repair
     - -72
     - -10.4
     - not judged
     - 
     - 
     - 21,537
   * - `r06 local rewrite flag <r06_local_rewrite_flag.rst>`_
     - 7bd7bee
     - detailed placement with timing repair; tree and global-route trials
     - -29.4
     - -2.2
     - fast -12.7 before the tree
     - 7 in the probe
     - 
     - 21,652
   * - `r07 reset per unit <r07_reset_per_unit.rst>`_
     - 6b15594
     - tree; taken on without repair as a first pass
     - -39.0 placed, -230 after the tree
     - -3.7 placed, -12.4 after the tree
     - 
     - 
     - 
     - 21,703
   * - `r08 bank gates from flops <r08_gates_from_flops.rst>`_
     - 84f768e (freeze)
     - tree without repair; detailed routing stopped after two iterations; GDS
     - -45.8 placed, -99.3 after the tree, +76.7 routed and extracted
     - -8.2 placed, -45.0 after the tree, 0 routed
     - -69.1 slow, -65.3 fast routed (no hold repair)
     - about 190 after 5 iterations
     - 12,458 router violations
     - 21,656 placed
   * - `r09 repair after the tree <r09_repair_after_tree.rst>`_
     - 84f768e (freeze)
     - setup and hold repair after the tree, hold stage, routed to GDS; whole sign-off
     - -9.7 after repair, +113.1 routed (flow), -403.6 at sign-off
     - -0.3 after repair, 0 routed (flow)
     - -46.9 at sign-off (FF), -15.3 (SS)
     - 36 after 10 iterations
     - 1 router violation; 653 M6.W.2 markers at sign-off
     - 23,325 routed
   * - `r10 first ECO round <r10_eco_round.rst>`_
     - 84f768e (freeze)
     - repair on r09's routed extraction; detailed routing stopped at 1,770,023 markers (46.8 GB)
     - -403.6 before, -99.7 after repair (pessimism removal off, not routed)
     - -289.8 before
     - repaired to the margin (1,687 buffers), not routed
     - 
     - not routed
     - 
   * - `r11 tree with SRAM buffers and trim <r11_tree_trim.rst>`_
     - 84f768e (freeze)
     - tree, repair, hold stage, global routing with repair (stopped in hold repair)
     - -9.7 after repair (placement estimates), -387.4 at global route, -148.6 after its setup repair
     - -0.1 after repair, -171.4 at global route
     - +2.9 fast after the hold stage
     - 34 after 10 iterations
     - not routed
     - 
   * - `r12 wire estimate <r12_wire_estimate.rst>`_
     - 84f768e; 2578d8a (wire stage)
     - placement trials, each timed again after global routing
     - wire stage: -148.5 at placement (scaled estimate), -129.7 at global route; 84f768e: -45.8 and -249.4
     - wire stage: -200.4 and -86.5; 84f768e: -8.2 and -185.8
     - 
     - 13 after 10 iterations (84f768e)
     - not routed
     - 
   * - `r13 tree with split branches and a trunk rule <r13_tree_branches.rst>`_
     - 84f768e (freeze)
     - tree; its global routing timed for the clocks alone
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - `r14 wire stage, routed <r14_wire_stage_route.rst>`_
     - 51adf31 (freeze with the wire stage)
     - GDS, sign-off
     - -182.1 at global route, -249.1 signed off (2,272 endpoints)
     - -159.1 at global route, -244.6 signed off
     - -76.7 FF, -54.4 TT, -26.8 SS
     - 15 gcells after 10 iterations
     - 0 router violations; 649 M6.W.2
     - 14,704 cells + 9,597 macros
   * - `r15 ECO round with crossing nets unrouted <r15_eco_crossing_nets.rst>`_
     - 84f768e (r09's routed layout)
     - ECO repair, first detailed-route iteration (stopped at 35.4 GB)
     - -97.2 after repair on the extraction (from -403.6)
     - -18.9 after repair
     - margin reached (1,663 hold buffers)
     - 
     - not routed
     - 
   * - `r17 ECO stage on r14's routed layout <r17_eco_stage.rst>`_
     - 51adf31 (r14's routed layout)
     - ECO hold repair at FF; ECO route of the 1,257 open nets not finished (14 GB cgroup)
     - -249.1 before the round, not timed after
     - -244.6 before the round, not timed after
     - -76.7 FF before (737 endpoints); -56.0 FF after repair, before routing (400 in the repair's budgets)
     - 
     - not routed; 2,510 router violations after the first iteration
     - +635 hold buffers (BUFx2)
   * - `r19 pin channels past the macro corners <r19_store_corner.rst>`_
     - 51adf31 (r16's netlist)
     - placement, global route without a tree
     - -169.3 at placement
     - -220.7 at placement
     - 
     - 2 in 2 gcells (14 in 10 with the old channels)
     - not routed
     - 
   * - `r20 setup studies <r20_setup_placement.rst>`_
     - 51adf31 (r16's netlist; r14's routed layout)
     - placement; threshold-voltage swap on r14's routed layout
     - -217.1 timing driven (-169.9 without); the allocator region diverged; -249.1 to -227.4 by the swap
     - -369.5 timing driven (-220.7 without); -244.4 to -166.3 by the swap
     - 
     - 
     - not routed
     - 
   * - `r18 smaller leaf clusters, judged at global route <r18_leaf_clusters.rst>`_
     - 51adf31 (r16's netlist, r19's placement)
     - global route and its hold repair
     - -230.3 at global route (r16: -173.8)
     - -286.3 at global route
     - -63.3 slow, -90.1 fast at global route before grthold
     - 10 gcells (9 at the store's corner)
     - not routed
     - 
   * - `r16 new grid and tree, routed <r16_grid_tree_route.rst>`_
     - 51adf31 (freeze with the wire stage)
     - GDS, final stage, sign-off's layout checks
     - -173.8 at global route, -327.5 routed, -218.9 signed off after the swap (1,949 endpoints)
     - -187.6 at global route, -178 signed off
     - -52.0 FF, -35.7 TT, -9.3 SS
     - 10 gcells after 10 iterations
     - 0 router violations; DRC clean
     - 115,382 cells
   * - `r22 split buffers beside their parent <r22_split_buffers.rst>`_
     - 51adf31 (r16's netlist and placement)
     - global route
     - -131.8 at global route (r16: -173.8)
     - -121.3 at global route
     - -8.0 slow, -60.1 fast at global route before grthold
     - 12 gcells
     - not routed
     - clock spread 142.3 ps on the global route's SPEF (r16: 151.1)
   * - `r21 ECO round on r16's routed layout <r21_eco_round.rst>`_
     - 51adf31 (r16's routed layout)
     - ECO hold and slew repair; ECO route not converged (four attempts)
     - -218.9 before the round, not timed after
     - 
     - -52.0 FF before; +10.0 FF in the repair's budgets after repair, before routing
     - 
     - 601 router markers after the first pass, 2,010 after the second
     - +337 hold buffers, +146 slew buffers
   * - `r23 the head's flow from a clean clone <r23_clean_head.rst>`_
     - 51adf31 (synthesis from a clean clone)
     - hold repair on global-route wires; detailed route ended with the session
     - -131.8 at global route, -121.5 after grthold
     - -121.3 at global route
     - +15.0 on the repair's wires, -53.2 fast on the next global route
     - 12 gcells (as r22)
     - not routed
     - 
   * - `r24 ECO round routed again on the kept guides <r24_eco_reroute.rst>`_
     - 51adf31 (r16's routed layout, r21's repair)
     - ECO round routed and filled; sign-off timing and routing
     - -220.1 signed off (2,131 endpoints)
     - -192.5 signed off
     - -17.0 FF (11), -10.5 TT (2), SS passes
     - 
     - 0 router markers after 17 iterations (2 h 10 min, 44.5 GB)
     - +483 cells; 17 slew pins at SS (r16: 204)
   * - `r25 hold repair at global route with the guides kept <r25_grthold_guides.rst>`_
     - 711ca49 (r23's global route)
     - hold repair at global route, trial only
     - -121.5 after grthold (as r23)
     - 
     - -92.4 fast on guides read back (r23's layout: -134.5 read so, -53.2 in-session)
     - 
     - not routed
     - not adopted
   * - `r26 clean build of the head routed, with the reordered ECO round <r26_clean_route_eco_round.rst>`_
     - 51adf31 (second clean clone of r23)
     - detailed route, final stage, ECO round's slew and hold sessions; the round's route lost with the machine
     - -314.7 routed, -265.4 after the final stage (flow's timing)
     - -177.5 after the final stage
     - -24.3 fast routed; +5.9 fast after the round's hold session (553 buffers)
     - 
     - 0 router violations after 20 iterations (2 h 17 min, 42.8 GB)
     - +113 slew and +553 hold buffers; 21 scan flops sized up
   * - `r27 clean build of the head on a new machine <r27_new_machine_rebuild.rst>`_
     - 51adf31 (fresh clone of 03e7ea3)
     - every stage to GDS and the whole sign-off by one ``make signoff`` (25 passed; slack, clocks, electrical open)
     - -286.0 signed off (1,722 endpoints), -24.1 at TT
     - -188 signed off
     - -6.2 FF (2), SS and TT pass
     - 
     - 0 router violations after 20 iterations (1 h 31 min), the round's route 0 after 17 (1 h 38 min, 45.6 GB); DRC passes
     - 90 slew pins at SS; port registers within 59.9 ps
   * - `r28 clean build with a slew session after the hold session <r28_reslew_session.rst>`_
     - 51adf31 (fresh clone, flow of ff3797f)
     - every stage to GDS, the whole sign-off (25 passed; slack, clocks, electrical open), own scripts and the hand-off
     - -273.8 signed off (1,690 endpoints), -12.3 at TT
     - -182.8 signed off
     - -7.0 FF (4), SS and TT pass
     - 
     - 0 router violations after 20 iterations (1 h 29 min), the round's route 0 after 15 (1 h 31 min, 46.4 GB); DRC passes
     - 8 slew pins at SS (r27: 90); port registers within 58.5 ps
   * - `r29 fresh clone of the release head rebuilt on a replaced machine <r29_fresh_clone_rebuild.rst>`_
     - 51adf31 (fresh clone of 136c9d7)
     - every stage to GDS by ``make signoff`` (5 h 33 min on a slower machine); its sign-off, resumed on the same folder in the next session: SIGNOFF OPEN (25 passed; slack, clocks, electrical open), own scripts 9 passed, clock-tree failed (spread 106.1 ps), all as r28
     - -314.7 routed, -265.4 after the final stage (flow's timing), as r28
     - -177.5 after the final stage
     - +5.9 fast after the round's hold session (553 buffers), as r28
     - 
     - 0 router violations after 20 iterations (1 h 45 min, 42.8 GB), the round's route 0 after 15 (1 h 32 min, 45.5 GB), r28's markers
     - every stage's figures equal to r28's
   * - `r30 first layout of revision 1.1 <r30_revision_1_1_base.rst>`_
     - revision 1.1 (fresh clone of 4dfd527; resumed on the same folder at 4c08b5b and b6eb309)
     - ``grthold`` in the first session (its route stopped for memory); route, final stage, the ECO round and the GDS in the second (the round's route 0 markers, 2 h 14 min, 46.4 GB); the whole sign-off in the third: SIGNOFF OPEN (25 passed; slack, clocks, electrical open), own scripts 9 passed, clock-tree failed (spread 108.0 ps)
     - -334.2 signed off (1,994 endpoints), -32.1 at TT; the flow's: -241.7 placed, -181.8 at global route, -489.1 routed, -336.7 after the final stage
     - -233.7 signed off
     - -3.9 FF (28), SS and TT pass
     - 6 GCells one track over after global route, 18 after ``grthold``
     - 0 router markers at the route's 32nd iteration (2 h 20 min, 44.0 GB)
     - SRAM checks derated to 55 ps; 24 slew pins at SS; port registers within 67.6 ps; hold buffers of the fast-only sessions on the worst setup paths (mended in dabf81b)

   * - `r31 revision 1.1 with hold sessions that leave register paths to the slow corner <r31_hold_sessions_port_paths.rst>`_
     - revision 1.1 (fresh clone of dabf81b on r30's stages up to the global route)
     - ``grthold`` again, route, final stage, the ECO round's slew and two hold sessions; the reslew session stopped (``map::at`` in the global-route estimate of the slew session's layout); not signed off
     - -270.0 after ``grthold`` on the placement estimate (r30's layout -412.7 on the same); -279.7 routed, -251.4 after the final stage (flow's timing)
     - -345.4 routed, -223.8 after the final stage
     - -31.9 fast routed; 0 endpoints failing after the round's hold sessions (1,073 buffers)
     - 
     - 0 router markers at the route's 28th iteration (1 h 59 min 54 s, 44.2 GB)
     - the fast session's buffers on failing slow paths: 67 (r30: 317); the worst path after the final stage is the VC allocator's own loop, no hold buffer on it

   * - `r32 revision 1.1 rebuilt, and the reslew session's stale access points <r32_reslew_access_points.rst>`_
     - revision 1.1 (fresh clone of b2cf055 from an empty folder; the ECO round's sessions again with 11fff6b)
     - the ECO round's reslew session (passes with 11fff6b); the round's route run again on 60483e5 in a second session, 2 markers from its 33rd iteration to its 53rd, stopped without a layout after 5 h 42 min; not signed off
     - -279.7 routed, -251.4 after the final stage (flow's timing, equal to r31)
     - -345.4 routed (the route stage's timing; -344.0 in the final stage's), -223.8 after the final stage
     - -31.9 fast routed; 0 endpoints failing after the round's hold sessions (1,073 buffers)
     - 
     - 0 router markers, 1,496,196 vias (2 h 01 min, 43.9 GB)
     - 32 pins of sized SDFHx2 flops kept M2 access points of the x1 master; 2 outside their guides stopped the global-route estimate with map::at; cleared in 11fff6b

ECO revision runs
-----------------

One row per run of the ECO patches or of the ECO steps on a base layout. Counts are
against the limits of *Coquille-RTR ECO revisions* (150 cells added and 1% of the placed
instances moved, each ECO); timing is sign-off's where the row says so.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - run
     - base
     - stage reached
     - cells added / turned / moved
     - result
   * - `e01 ECO trial synthesis <e01_eco_synthesis.rst>`_
     - RTL of 2578d8a
     - each patch's bench and trial synthesis
     - 
     - both benches pass; slow-corner paths of the switch allocation timed per patch
   * - `e02 database ECOs on the study layout <e02_eco_study.rst>`_
     - placed study layout (fb3c78d)
     - both steps to legalization
     - see the record
     - first run of the scripts; no tree, no route
   * - `e03 database ECOs on r16's routed layout <e03_eco_routed_base.rst>`_
     - r16 routed
     - both steps to placement
     - ECO 1 148 / ECO 2 82, none moved
     - no detailed route on that machine
   * - `e04 ECO patches on the frozen RTL <e04_patches_frozen_rtl.rst>`_
     - RTL 51adf31
     - benches, refusals, trial synthesis
     - 
     - both patched benches pass and refuse the frozen RTL
   * - `e05 database ECOs on r27's routed layout <e05_eco_r27_base.rst>`_
     - r27 routed and filled
     - both steps; the route lost with the machine
     - ECO 1 first 153 (refused by its count), then within the limit
     - nothing after the start of the route was seen
   * - `e06 the ECO revision on r28's layout <e06_eco_r28_base.rst>`_
     - r28 routed and filled (commit 2e09c76)
     - both steps, route, GDS and the whole sign-off
     - ECO 1 144 / 34 / 0; ECO 2 82 / 3 / 0
     - SIGNOFF FAIL (25 passed; frozen, slack, clocks, electrical): setup SS -1,242.5 ps,
       hold FF -54.0 ps, 101 slew pins at SS; 0 router markers after 17 iterations
       (1 h 36 min, 43.8 GB)
   * - `e07 the ECO revision with scan links, hold buffers and sizing <e07_eco_r29_base.rst>`_
     - r29 routed and filled (commits 9492bde and 7d291f4)
     - both steps with their hold buffers, the sizing step, route, GDS, the whole sign-off, the release bars and the hand-off
     - ECO 1 150 (6 hold buffers) / 34 / 0; ECO 2 84 (2) / 3 / 0; 140 sized, 43 moved
     - SIGNOFF OPEN (26 passed; slack, clocks, electrical): setup SS -879.1 ps, hold FF
       -38.3 ps, 117 slew pins at SS; 0 router markers after 17 iterations (2 h 02 min,
       45.0 GB)
   * - `e08 both ECO steps on r30's globally routed layout (trial) <e08_eco_trial_r30_grthold.rst>`_
     - r30 after ``grthold`` (commit 4dfd527), not detail-routed
     - both steps to placement, with their checks and counts
     - ECO 1 first 151 (refused by its count), then 148 (5 hold buffers) / 28 / 0; ECO 2 72 (3) / 3 / 0
     - both checks pass against the patched RTL; not routed, not signed off
   * - `e09 both ECO steps on r30's routed layout (trial) <e09_eco_trial_r30_routed.rst>`_
     - r30 routed and filled (commit 4dfd527), steps at b72c803
     - both steps to placement, with their checks and counts
     - ECO 1 150 (7 hold buffers) / 28 / 0; ECO 2 72 (3) / 3 / 0
     - both checks pass against the patched RTL; ECO 1 at its limit with 7 flop inputs between 10.0 and 19.8 ps of hold on the estimate; not routed, not signed off
