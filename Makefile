# Coquille-RTR

.PHONY: help
help:
	@echo "make test         everything that CI runs (bench, mutants, flow through global placement, checks)"
	@echo "make bench        sign-off of the sources: lock, design and every bench run"
	@echo "make mutants      mutation check of the bench"
	@echo "make early        early sign-off of the globally placed database"
	@echo "make model        the Murphi models of the link and the pipeline (outside CI)"
	@echo "make synth                synthesis at the slow corner"
	@echo "make floorplan            outline, rows and tracks"
	@echo "make macros               macro placement"
	@echo "make pins                 pin placement"
	@echo "make power                taps and power grid"
	@echo "make scan                 scan flops and chains"
	@echo "make global               global placement"
	@echo "make place                repair and detailed placement"
	@echo "make cts                  clock tree, with the SRAM clocks on register leaves, setup and register hold repair"
	@echo "make hold                 hold repair at the fast corner, port paths included"
	@echo "make grt                  global routing with repair"
	@echo "make grthold              hold repair on the global route's wires (slow, both corners' registers, fast corner's ports)"
	@echo "make route                detailed routing and fill"
	@echo "make final                threshold-voltage swap on the failing setup paths of the routed layout"
	@echo "make eco                  ECO round on the routed layout: slew at SS, hold (both corners' register paths, then the fast corner's port paths), slew at SS of the nets the hold sessions changed (on their global route), the block routed again on kept guides, the nets under any marker that route left routed again alone, fill (in the chain to GDS)"
	@echo "make eco-splice-bad       the ECO splice's shorts check on a broken case, which it must refuse"
	@echo "make eco-access           the ECO sessions' access-point repair on a small routed block (eco-access-bad: without it)"
	@echo "make timing-route, timing-eco   SS, TT and FF with sign-off's budgets, one corner a session"
	@echo "make finish               GDS, streamed from the ECO round's DEF"
	@echo "make signoff              both revisions: every stage to GDS, the signoff command and own-signoff, then eco-signoff"
	@echo "make own-signoff          the own scripts and their broken cases on the routed design"
	@echo "make fourstate, vt-mix, clock-tree, scan-shift   one own script (each has a -bad case)"
	@echo "make sram-checks          the SRAM setup and hold checks under the constraints' derate (a -bad case too)"
	@echo "make eco-bench-NAME       bench of an ECO patch applied to a copy (eco1_alternate, eco2_trunc_flag)"
	@echo "make eco-patches          every ECO patch's bench and its trial synthesis against the base netlist"
	@echo "make eco-revision         both ECOs on the routed base by their scripts, each checked and counted"
	@echo "make eco-signoff          the signoff command on the ECO revision, its scan shift and the count's bad case"
	@echo "make ci-flow              the flow through global placement, as CI runs it"
	@echo "make check-floorplan      floorplan and scan targets on the placed design"
	@echo "make check-floorplan-bad  the same check on a broken case, which it must refuse"
	@echo "make picture              layout picture of a stage (PICTURE_STAGE, default place)"
	@echo "make handoff              views for the top level from the routed database (HANDOFF_NAME=base|eco, HANDOFF_FLOW)"
	@echo "make handoff-test         the hand-off checks on broken cases, which they must refuse"
	@echo "make pin-table            doc/pin_order.csv from the routed database of the base"
	@echo "make feed-points          the top level's bump feed points on M9 (flow/feed_points.toml)"
	@echo "make grid-drop            static drop from those feed points, grid rebuilt on DROP_DESIGN (a -bad case too)"

include flow/flow.mk
include verify.mk
include murphi/model.mk
include scripts/scripts.mk
include scripts/scan.mk
include eco/eco.mk
include handoff/handoff.mk
