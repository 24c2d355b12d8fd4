# Implementation flow: synthesis through placement, with clock tree and routing prepared

FLOW_HOME ?= /opt/orfs/flow
space := $(subst ,, )
FLOW_BUILD ?= build/flow
NUM_CORES ?= 8
export FLOW_DIR = $(abspath $(FLOW_BUILD))

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR)/orfs \
  LOG_DIR=$(FLOW_DIR)/logs \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_STAGES = floorplan macros pins power scan global place tree cts hold grt route final eco_slew eco_reslew

# The layout that sign-off reads, the hand-off writes and the GDS is streamed from: the routed ECO
# round's, with its extraction
FLOW_LAYOUT = $(FLOW_DIR)/eco.odb
FLOW_LAYOUT_SPEF = $(FLOW_DIR)/eco.spef

# Each stage restarts when the content of its inputs changes, not their dates. Synthesis reads
# only its own settings, so that a change further down the flow leaves the netlist alone.
FLOW_COMMON = flow/config.mk
FLOW_SETTINGS = $(RTL_FILES) $(FLOW_DONT_USE)
SYNTH_SETTINGS = DESIGN_NAME PLATFORM RTL_FILES VERILOG_FILES ASAP7_USE_VT MEMORIES ADDITIONAL_LEFS ADDITIONAL_LIBS \
  CORNER SYNTH_HDL_FRONTEND SYNTH_ARGS ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS
synth_inputs = $(or $(RTL_FILES),rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv,$(sort $(wildcard rtl/*.sv))))
floorplan_inputs = $(FLOW_COMMON) flow/common.tcl flow/floorplan.tcl $(wildcard constraints/*.sdc)
macros_inputs = $(FLOW_COMMON) flow/common.tcl flow/macros.tcl
pins_inputs = $(FLOW_COMMON) flow/common.tcl flow/pins.tcl
power_inputs = $(FLOW_COMMON) flow/common.tcl flow/power.tcl flow/grid.tcl
scan_inputs = $(FLOW_COMMON) flow/common.tcl flow/scan.tcl $(wildcard constraints/*.sdc)
global_inputs = $(FLOW_COMMON) flow/common.tcl flow/global.tcl $(wildcard constraints/*.sdc)
place_inputs = $(FLOW_COMMON) flow/common.tcl flow/place.tcl $(wildcard constraints/*.sdc)
tree_inputs = $(FLOW_COMMON) flow/common.tcl flow/tree.tcl $(wildcard constraints/*.sdc)
cts_inputs = $(FLOW_COMMON) flow/common.tcl flow/repair.tcl flow/cts.tcl $(wildcard constraints/*.sdc)
hold_inputs = $(FLOW_COMMON) flow/common.tcl flow/repair.tcl flow/hold.tcl $(wildcard constraints/*.sdc)
grt_inputs = $(FLOW_COMMON) flow/common.tcl flow/repair.tcl flow/grt.tcl $(wildcard constraints/*.sdc)
grthold_inputs = $(FLOW_COMMON) flow/common.tcl flow/repair.tcl flow/grthold.tcl $(wildcard constraints/*.sdc)
route_inputs = $(FLOW_COMMON) flow/common.tcl flow/route.tcl $(wildcard constraints/*.sdc)
final_inputs = $(FLOW_COMMON) flow/common.tcl flow/repair.tcl flow/final.tcl $(wildcard constraints/*.sdc)
eco_repair_inputs = $(FLOW_COMMON) flow/common.tcl flow/repair.tcl flow/eco_nets.tcl flow/eco_repair.tcl $(wildcard constraints/*.sdc)
eco_slew_inputs = $(FLOW_COMMON) flow/common.tcl flow/eco_nets.tcl flow/eco_slew.tcl $(wildcard constraints/*.sdc)
eco_reslew_inputs = $(FLOW_COMMON) flow/common.tcl flow/eco_nets.tcl flow/eco_reslew.tcl $(wildcard constraints/*.sdc)
eco_route_inputs = $(FLOW_COMMON) flow/common.tcl flow/eco_route.tcl flow/eco_reroute.tcl flow/def_nets.tcl
eco_inputs = $(FLOW_COMMON) flow/common.tcl flow/eco.tcl flow/def_nets.tcl flow/eco_markers.tcl flow/eco_route.tcl

# Routed ECO round. Its settings count in the hash of the session that reads them.
# Hold session: margin in ps and the most cells that it may add. In r24 the round left hold at
# +10 ps on the route stage's extraction where sign-off read -6.8 ps after the round's route (an
# input port's credit into its pulse register): the margin covers that difference. With a cap
# of 600, the clean build of the head (run r26) stopped at 302 hold buffers with 7 endpoints
# still failing at FF (the resizer takes half the cap).
export ECO_HOLD_MARGIN ?= 20
export ECO_HOLD_CELLS ?= 1000
eco_repair_settings = $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELLS)
# Slew session: margin in percent of the slew and capacitance limits, and the most cells that it
# may add
export ECO_SLEW_MARGIN ?= 10
export ECO_MAX_CELLS ?= 600
eco_slew_settings = $(ECO_SLEW_MARGIN) $(ECO_MAX_CELLS)
# Slew session after the hold session (flow/eco_reslew.tcl): the libraries' slew limit in ps, which
# sign-off reads, and the margin in percent that covers its global-route estimate (run r27: 0.92
# to 1.18 times the slew after the route)
export ECO_SLEW_LIMIT ?= 320
export ECO_RESLEW_MARGIN ?= 20
eco_reslew_settings = $(ECO_SLEW_LIMIT) $(ECO_RESLEW_MARGIN) $(ECO_MAX_CELLS) $(ECO_HOLD_MARGIN)

# ECO route. ECO_ROUTE_MODE = reroute (flow/eco_reroute.tcl) takes every signal wire off and
# routes the whole block again on the kept guides. ECO_ROUTE_MODE = passes (flow/eco_route.tcl)
# routes only the changed nets among held wires, in passes; it did not converge (r17, r21).
# For passes: router iterations in each pass, tries after a pin without access (DRT-1231) on a
# held net, and passes.
# ECO_ROUTE_END_ITERATION is the full route's last router iteration (the router's own limit is
# 64). r32's round route kept 2 markers from its 33rd iteration on, while its iterations grew from
# 2 minutes to over 50; r30's reached 0 at its 30th. The ECO session routes again the nets under
# the markers that remain (eco_session below).
export ECO_ROUTE_MODE ?= reroute
export ECO_ROUTE_END_ITERATION ?= 35
export ECO_ROUTE_ITERATIONS ?= 10
export ECO_ROUTE_ROUNDS ?= 3
export ECO_ROUTE_PASSES ?= 3
eco_route_settings = $(ECO_ROUTE_MODE) $(ECO_ROUTE_ITERATIONS) $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_PASSES) $(ECO_ROUTE_END_ITERATION)

# The ECO route's passes, each a session, until one leaves no marker or the last has run
# $(1) the session's command, $(2) its folder
eco_route_passes = rm -f $(2)/eco_route.odb $(2)/eco_route_in*.def $(2)/eco_route_pass*.def; \
  $(foreach pass,$(shell seq $(ECO_ROUTE_PASSES)),test -f $(2)/eco_route.odb || \
  $(1) RUN_LOG_NAME_STEM=eco_route_$(pass) ECO_ROUTE_PASS=$(pass) || exit 1;) test -f $(2)/eco_route.odb

$(FLOW_DIR)/hash/%: FORCE
	@mkdir -p $(@D)
	@{ echo '$(FLOW_SETTINGS)'; $(if $($*_settings),echo '$($*_settings)';) sha1sum $($*_inputs); \
	  grep -E '^export ($(subst $(space),|,$(strip $(SYNTH_SETTINGS)))) ' flow/config.mk; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Synthesis
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/hash/synth
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(FLOW_DIR)/orfs/results/asap7/coquille_rtr/base/1_2_yosys.v $@
	cp $(FLOW_DIR)/orfs/reports/asap7/coquille_rtr/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt

# Stages after synthesis, each from the one before
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/macros.odb
$(FLOW_DIR)/power.odb: $(FLOW_DIR)/pins.odb
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/power.odb
$(FLOW_DIR)/global.odb: $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/global.odb
$(FLOW_DIR)/tree.odb: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/tree.odb
$(FLOW_DIR)/hold.odb: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/hold.odb
$(FLOW_DIR)/grthold.odb: $(FLOW_DIR)/grt.odb
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grthold.odb
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/route.odb
$(FLOW_DIR)/eco_slew.odb: $(FLOW_DIR)/final.odb
$(FLOW_DIR)/eco_repair.odb: $(FLOW_DIR)/eco_slew.odb
$(FLOW_DIR)/eco_reslew.odb: $(FLOW_DIR)/eco_repair.odb
$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/eco_reslew.odb
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco_route.odb

$(foreach stage,$(FLOW_STAGES),$(FLOW_DIR)/$(stage).odb): $(FLOW_DIR)/%.odb: $(FLOW_DIR)/hash/%
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$*.tcl RUN_LOG_NAME_STEM=$*

$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/hash/eco_route
ifeq ($(ECO_ROUTE_MODE),reroute)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=eco_route \
	  ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION)
else
	$(call eco_route_passes,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl,$(FLOW_DIR))
endif

# The ECO session after the route: fill, DEF and extraction. Where the route left markers, the
# nets that they name lose their wires (flow/eco_markers.tcl), are routed alone among held wires
# in markers/ (flow/eco_route.tcl in passes) and are spliced into the layout, whose spliced wires
# are checked for shorts (flow/eco.tcl in passes mode), before the same fill and extraction.
# $(1) the flow folder, $(2) the session command up to its script
define eco_session
	rm -rf $(1)/markers
	$(2) RUN_SCRIPT=$(CURDIR)/flow/eco_markers.tcl RUN_LOG_NAME_STEM=eco_markers FLOW_DIR=$(1)
	if test -f $(1)/markers/eco_markers_in.def; then \
	  { $(call eco_route_passes,$(2) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl FLOW_DIR=$(1)/markers \
	    ECO_ROUTE_INPUT=eco_markers_in.def,$(1)/markers); } && \
	  $(2) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco FLOW_DIR=$(1)/markers \
	    ECO_ROUTE_MODE=passes ECO_ROUTE_INPUT=eco_markers_in.def && \
	  cp $(1)/markers/eco.def $(1)/markers/eco.spef $(1)/ && cp $(1)/markers/eco.odb $(1)/eco.odb; \
	else $(2) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco FLOW_DIR=$(1) ECO_ROUTE_MODE=reroute; fi
endef

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/hash/eco
	$(call eco_session,$(FLOW_DIR),$(ORFS) run)

# Hold on the global route's wires: the slow corner, both corners' register paths, the fast corner's
# port paths
$(FLOW_DIR)/grthold.odb: $(FLOW_DIR)/hash/grthold
	$(foreach session,slow both fast,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grthold.tcl \
	  RUN_LOG_NAME_STEM=grthold_$(session) HOLD_SESSION=$(session) &&) true

# The ECO round's hold on the routed wires: both corners' register paths, the fast corner's port paths
$(FLOW_DIR)/eco_repair.odb: $(FLOW_DIR)/hash/eco_repair
	$(foreach session,both fast,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=eco_repair_$(session) ECO_HOLD_SESSION=$(session) &&) true

.PHONY: synth floorplan macros pins power scan global place tree cts hold grt grthold route final eco_repair eco_slew eco_reslew eco_route eco eco-splice-bad eco-access eco-access-bad ci-flow finish picture check-floorplan check-floorplan-bad FORCE
synth: $(FLOW_DIR)/synth.v
$(FLOW_STAGES) grthold eco_repair eco_route eco: %: $(FLOW_DIR)/%.odb

# CI runs the flow through global placement.
ci-flow: global

# Picture of a stage, in the reports folder
PICTURE_STAGE ?= place
picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE_STAGE=$(PICTURE_STAGE)

# GDS from the ECO round's DEF, merged with the cells' and macros' layouts by the platform's
# script. The round routes the whole block again on the kept guides (run r24).
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/coquille_rtr/base
$(FLOW_DIR)/final.gds: $(FLOW_LAYOUT)
	mkdir -p $(ORFS_RESULTS) $(FLOW_DIR)/logs
	cp $(FLOW_DIR)/eco.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

finish: $(FLOW_DIR)/final.gds

# Floorplan and scan targets, on the placed design or a later one. A miss stands open only where
# the open list names it (scripts/check_floorplan.tcl).
FLOORPLAN_DESIGN ?= $(FLOW_DIR)/global.odb
FLOORPLAN_PENDING ?= $(CURDIR)/signoff/pending
check-floorplan: $(FLOORPLAN_DESIGN)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DESIGN=$(abspath $<) \
	  CHECK_PENDING=$(FLOORPLAN_PENDING)

# A broken floorplan, which the check must refuse, with an open list that names a miss that the broken
# floorplan does not have (tests/cases/bad_floorplan.pending), which it must refuse as well
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan \
	  CHECK_DESIGN=$(FLOW_DIR)/bad_floorplan.odb
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_floorplan \
	  CHECK_DESIGN=$(FLOW_DIR)/bad_floorplan.odb CHECK_PENDING=$(CURDIR)/tests/cases/bad_floorplan.pending \
	  > $(FLOW_DIR)/check_bad_floorplan.out 2>&1; then \
	  cat $(FLOW_DIR)/check_bad_floorplan.out; echo "check-floorplan passed a broken floorplan" >&2; exit 1; \
	elif ! grep -q "names check-floorplan:starting_utilization, which does not miss" \
	  $(FLOW_DIR)/check_bad_floorplan.out; then \
	  cat $(FLOW_DIR)/check_bad_floorplan.out; echo "check-floorplan did not refuse an open-list row without a miss" >&2; exit 1; \
	else grep -E "^FAULT" $(FLOW_DIR)/check_bad_floorplan.out | head -n 8; \
	  echo "check-floorplan refused the broken floorplan and the open-list row without a miss"; fi

# Sign-off's budgets at SS, TT and FF on a routed stage and its own extraction, one corner a
# session (make timing-route, timing-eco)
TIMING_CORNERS = SS TT FF
TIMING_SPEF_route = route.spef
TIMING_SPEF_eco = eco.spef
define corner_timing
.PHONY: timing-$(1) $(foreach corner,$(TIMING_CORNERS),timing-$(1)-$(corner))
timing-$(1): $(foreach corner,$(TIMING_CORNERS),timing-$(1)-$(corner))
$(foreach corner,$(TIMING_CORNERS),timing-$(1)-$(corner)):
	$$(ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/corner_timing.tcl RUN_LOG_NAME_STEM=$$@ \
	  TIMING_STAGE=$(1) TIMING_SPEF=$(TIMING_SPEF_$(1)) TIMING_CORNER=$$(lastword $$(subst -, ,$$@))
endef
$(foreach stage,route eco,$(eval $(call corner_timing,$(stage))))

# The splice's shorts check on a broken case, which it must refuse: one net of r14's routed
# layout given the wires of another (SPLICE_BASE, a DEF with every net routed)
SPLICE_BASE ?= $(FLOW_DIR)/route.def
SPLICE_BAD = $(FLOW_DIR)/splice_bad
eco-splice-bad:
	mkdir -p $(SPLICE_BAD)
	ln -sf $(abspath $(SPLICE_BASE)) $(SPLICE_BAD)/eco_reslew.def
	tclsh tests/cases/bad_splice.tcl $(SPLICE_BASE) $(SPLICE_BAD)/eco_route.def
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_splice_bad FLOW_DIR=$(SPLICE_BAD) ECO_ROUTE_MODE=passes \
	  > $(SPLICE_BAD)/eco.log 2>&1; then echo "the ECO splice passed a net with another's wires" >&2; exit 1; \
	elif grep -q "shorts between spliced and kept wires" $(SPLICE_BAD)/eco.log; then \
	  grep "shorts between" -A 2 $(SPLICE_BAD)/eco.log; echo "the ECO splice refused the broken case"; \
	else echo "the ECO splice stopped on the broken case, but not at its shorts check" >&2; exit 1; fi

# Access points of resized scan flops, on a small routed block of SDFHx1 flops: the ECO sessions
# must clear them before the global-route estimate, which stops on the unrepaired case. The
# block's own route runs on two threads, so that it repeats exactly.
ACCESS_DIR = $(abspath build/access)
ACCESS_ODB = $(ACCESS_DIR)/results/asap7/scan_pipe/base/5_route.odb
ACCESS_CHECK = ACCESS_DESIGN=$(ACCESS_ODB) ACCESS_SDC=$(ACCESS_DIR)/results/asap7/scan_pipe/base/5_route.sdc \
  openroad -exit -no_splash -no_init tests/access/access_check.tcl

$(ACCESS_ODB): tests/access/scan_pipe.v tests/access/config.mk tests/access/constraint.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/tests/access/config.mk \
	  WORK_HOME=$(ACCESS_DIR) NUM_CORES=2 route > $(ACCESS_DIR).log 2>&1 || (tail -30 $(ACCESS_DIR).log; exit 1)

eco-access: $(ACCESS_ODB)
	ACCESS_CASE=repaired $(ACCESS_CHECK)

eco-access-bad: $(ACCESS_ODB)
	ACCESS_CASE=bad $(ACCESS_CHECK)
