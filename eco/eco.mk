# ECO patches, each tried on its own copy of the frozen sources: bench, trial synthesis and a
# comparison of cells and allocator timing with the base netlist

ECO_PATCHES = $(basename $(notdir $(wildcard eco/*.patch)))
ECO_BUILD ?= build/eco
ECO_ROOT = $(abspath $(ECO_BUILD))
ECO_SOURCES = rtl tb model sim design.json
ECO_FROM ?= .
ECO_BASE_NETLIST ?= $(FLOW_DIR)/synth.v
ECO_CELL_LIMIT = 150

.PHONY: eco-patches eco-test eco-base-timing eco-compare-bad

eco-patches: $(foreach name,$(ECO_PATCHES),eco-bench-$(name) eco-compare-$(name))

# the ECO checks on inputs that they must refuse
eco-test: eco-compare-bad $(foreach name,$(ECO_PATCHES),eco-refuse-$(name))

# Copy and patch. Only the sources are replaced, so a finished synthesis is kept as long as
# the patched files do not change.
eco-copy-%: eco/%.patch
	rm -rf $(ECO_ROOT)/$*/src
	mkdir -p $(ECO_ROOT)/$*/src/signoff
	cd $(ECO_FROM) && cp -r $(ECO_SOURCES) $(ECO_ROOT)/$*/src/
	cd $(ECO_FROM) && cp $(SIGNOFF_CONFIG) signoff/coquille_rtr.limits.toml $(ECO_ROOT)/$*/src/signoff/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_ROOT)/$*/src < $<

# The copy is a project of its own, so sign-off runs there with the same configuration and
# builds the bench from the patched files. Only the bench runs there: the lock and the design
# check judge files that the patches leave alone, and the project's own run covers them.
eco-bench-%: eco-copy-%
	cd $(ECO_ROOT)/$*/src && signoff run signoff/coquille_rtr.toml -j $(NUM_CORES) --only bench --out $(ECO_ROOT)/$*/bench

# The patched bench must refuse the frozen RTL, so the frozen RTL goes back into a patched copy.
eco-refuse-%: eco/%.patch
	rm -rf $(ECO_ROOT)/$*/refuse_src
	mkdir -p $(ECO_ROOT)/$*/refuse_src/signoff
	cd $(ECO_FROM) && cp -r $(ECO_SOURCES) $(ECO_ROOT)/$*/refuse_src/
	cd $(ECO_FROM) && cp $(SIGNOFF_CONFIG) signoff/coquille_rtr.limits.toml $(ECO_ROOT)/$*/refuse_src/signoff/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_ROOT)/$*/refuse_src < $<
	rm -rf $(ECO_ROOT)/$*/refuse_src/rtl
	cd $(ECO_FROM) && cp -r rtl $(ECO_ROOT)/$*/refuse_src/
	@if cd $(ECO_ROOT)/$*/refuse_src && signoff run signoff/coquille_rtr.toml -j $(NUM_CORES) --only bench \
	  --out $(ECO_ROOT)/$*/refuse; then \
	  echo "the bench of $* passes the frozen RTL" >&2; exit 1; \
	else echo "the bench of $* refuses the frozen RTL"; fi

# trial synthesis with the project's own settings
eco-synth-%: eco-copy-%
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_ROOT)/$*/flow \
	  RTL_FILES="$(ECO_ROOT)/$*/src/rtl/rtr_pkg.sv $$(LC_ALL=C ls $(ECO_ROOT)/$*/src/rtl/*.sv | grep -v /rtr_pkg.sv | tr '\n' ' ')"

# cells and slow-corner timing with ideal clocks
ECO_STA = openroad -exit -no_init -no_splash eco/eco_timing.tcl

eco-base-timing:
	mkdir -p $(ECO_ROOT)
	ECO_NETLIST=$(abspath $(ECO_BASE_NETLIST)) ECO_SUMMARY=$(ECO_ROOT)/base_summary.txt \
	  $(ECO_STA) > $(ECO_ROOT)/base_timing.log

eco-timing-%: eco-synth-%
	ECO_NETLIST=$(ECO_ROOT)/$*/flow/synth.v ECO_SUMMARY=$(ECO_ROOT)/$*/summary.txt \
	  $(ECO_STA) > $(ECO_ROOT)/$*/timing.log

eco-compare-%: eco-timing-% eco-base-timing
	tclsh eco/eco_compare.tcl $(ECO_ROOT)/base_summary.txt $(ECO_ROOT)/$*/summary.txt $(ECO_CELL_LIMIT) \
	  > $(ECO_ROOT)/$*/compare.txt; status=$$?; cat $(ECO_ROOT)/$*/compare.txt; exit $$status

# The changed modules alone, base and patched, mapped as the flow maps the block
ECO_TOP_eco1_alternate = rtr_switch_alloc
ECO_TOP_eco2_trunc_flag = rtr_ahb_regs
eco_rtl = $(1)/rtl/rtr_pkg.sv $$(LC_ALL=C ls $(1)/rtl/*.sv | grep -v /rtr_pkg.sv | tr '\n' ' ')

eco-cells-%: eco-copy-%
	ECO_RTL="$(call eco_rtl,$(abspath $(ECO_FROM)))" ECO_TOP=$(ECO_TOP_$*) ECO_STAT=$(ECO_ROOT)/$*/base_cells.txt \
	  yosys -q -c eco/eco_cells.tcl > $(ECO_ROOT)/$*/base_cells.log
	ECO_RTL="$(call eco_rtl,$(ECO_ROOT)/$*/src)" ECO_TOP=$(ECO_TOP_$*) ECO_STAT=$(ECO_ROOT)/$*/cells.txt \
	  yosys -q -c eco/eco_cells.tcl > $(ECO_ROOT)/$*/cells.log
	@echo "$(ECO_TOP_$*) cells, base and patched:" $$(grep -h -E '^ +[0-9]+ +cells$$' \
	  $(ECO_ROOT)/$*/base_cells.txt $(ECO_ROOT)/$*/cells.txt | awk '{print $$1}')

# a summary without its allocator timing, which the comparison must refuse
eco-compare-bad:
	@if tclsh eco/eco_compare.tcl eco/tests/bad_summary.txt eco/tests/bad_summary.txt $(ECO_CELL_LIMIT); then \
	  echo "eco_compare.tcl accepted a summary without allocator timing" >&2; exit 1; \
	else echo "eco_compare.tcl refused the incomplete summary"; fi

# Database ECOs. Each script runs on the layout of the step before it, the first on the routed
# base, and the revision carries every step. A step finds the nets it joins by simulating the
# layout's netlist against the RTL it was built from (eco_match.py), adds and places its cells,
# and is then checked against the patched RTL and counted against its start layout. Each step
# gives its changed nets guides by an incremental global route and leaves them without wires;
# with ECO_ROUTE=1 the revision is then routed once, as the flow's ECO round is.
ECO_CHAIN ?= eco1_alternate eco2_trunc_flag
ECO_START ?= $(FLOW_LAYOUT)
ECO_REVISION ?= $(ECO_ROOT)/revision
ECO_ROUTE ?= 1
ECO_MOVE_PERCENT = 1
# Hold buffers that a step puts in front of the flop inputs it joined (eco_hold in eco/eco_procs.tcl):
# the slowest buffer that the flow may use, and the setup slack in ps that a buffered pin keeps
ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
ECO_HOLD_SETUP_GUARD = 50
ECO_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
ECO_MATCH_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,L R SL, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)))
ECO_MATCH = python3 eco/eco_match.py

.PHONY: eco-revision eco-signoff eco-count-bad eco-picture $(foreach name,$(ECO_CHAIN),eco-step-$(name))

# Generic netlist of the RTL with the patches named applied, and the probe wires of a file
# $(1) folder, $(2) patches, $(3) probe file or nothing
define eco_reference
	rm -rf $(1)
	mkdir -p $(1)/src
	cd $(ECO_FROM) && cp -r rtl tb $(1)/src/
	$(foreach patch,$(2),patch -p1 --batch --no-backup-if-mismatch -d $(1)/src < eco/$(patch).patch > /dev/null &&) true
	$(ECO_MATCH) rtl $(1)/src/rtl/rtr_pkg.sv $$$$(LC_ALL=C ls $(1)/src/rtl/*.sv | grep -v /rtr_pkg.sv) \
	  $(if $(3),--probes $(3)) --out $(1)
	$(ORFS) WORK_HOME=$(1)/orfs LOG_DIR=$(1)/logs RTL_FILES="$$$$(cat $(1)/rtl_files)" \
	  SYNTH_CANONICALIZE_TCL=$(CURDIR)/eco/eco_keep.tcl do-yosys-canonicalize > $(1)/canonicalize.log
	ECO_CANONICAL=$(1)/orfs/results/asap7/coquille_rtr/base/1_1_yosys_canonicalize.rtlil \
	  ECO_KEEP="$$$$(cat $(1)/keep)" ECO_REFERENCE=$(1)/reference.v yosys -q -c eco/eco_reference.tcl > $(1)/reference.log
endef

# The revision's route: the flow's ECO route session on the last step's layout, which takes
# every signal wire off and routes the block again on the kept guides (flow/eco_reroute.tcl),
# then the flow's ECO session, which routes again the nets under any marker that the route left,
# fills the layout and writes its DEF and extraction (eco_session in flow/flow.mk)
ECO_ROUTED = $(ECO_REVISION)/routed
eco_flow_session = $(ORFS) WORK_HOME=$(ECO_ROUTED)/orfs LOG_DIR=$(ECO_ROUTED)/logs \
  run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) FLOW_DIR=$(ECO_ROUTED) \
  ECO_ROUTE_MODE=reroute ECO_ROUTE_INPUT=placed ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION)

# The revision's layout is made again when ECO_ROUTE changes.
$(ECO_REVISION)/route_setting: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_ROUTE)' | cmp -s - $@ || echo '$(ECO_ROUTE)' > $@

# $(1) step, $(2) its start layout, $(3) the patches before it
define eco_step
$(ECO_REVISION)/$(1)/start.odb: $(2)
	mkdir -p $$(@D)
	cp $$< $$@

$(ECO_REVISION)/$(1)/start.v: $(ECO_REVISION)/$(1)/start.odb
	ECO_DESIGN=$$< ECO_NETLIST=$$@ $(ECO_OPENROAD) eco/eco_netlist.tcl > $$@.log

$(ECO_REVISION)/$(1)/probe/reference.v: eco/$(1).probes eco/eco_match.py eco/eco_reference.tcl eco/eco_keep.tcl \
  $(wildcard $(ECO_FROM)/rtl/*.sv) $(foreach patch,$(3),eco/$(patch).patch)
	$(call eco_reference,$(ECO_REVISION)/$(1)/probe,$(3),eco/$(1).probes)

$(ECO_REVISION)/$(1)/find.probes: $(ECO_REVISION)/$(1)/start.v $(ECO_REVISION)/$(1)/probe/reference.v
	$(ECO_MATCH) find $$^ --liberty $(ECO_MATCH_LIBERTY) --probes eco/$(1).probes \
	  --out $(ECO_REVISION)/$(1)/find.txt > /dev/null || { tail -n 5 $(ECO_REVISION)/$(1)/find.txt; exit 1; }

# placed, without fill and without wires on the changed nets
$(ECO_REVISION)/$(1)/placed.odb: $(ECO_REVISION)/$(1)/start.odb $(ECO_REVISION)/$(1)/find.probes \
  eco/$(1).tcl eco/$(1)_patch.v eco/eco_procs.tcl eco/eco_patch.tcl flow/common.tcl
	$(ORFS) WORK_HOME=$(ECO_REVISION)/$(1)/orfs LOG_DIR=$(ECO_REVISION)/$(1)/logs \
	  run RUN_SCRIPT=$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
	  ECO_INPUT=$(ECO_REVISION)/$(1)/start.odb ECO_OUTPUT=$$@ ECO_PROBES=$(ECO_REVISION)/$(1)/find.probes \
	  ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD)

# The step's layout, placed, with guides on its changed nets and no wires on them. The revision
# is routed once, after the last step ($(ECO_REVISION)/routed).
$(ECO_REVISION)/$(1)/$(1).odb: $(ECO_REVISION)/$(1)/placed.odb
	cp $(ECO_REVISION)/$(1)/placed.def $(ECO_REVISION)/$(1)/$(1).def
	cp $(ECO_REVISION)/$(1)/placed.odb $$@

# the changed layout against the RTL with this step's patch, and the count against its start
$(ECO_REVISION)/$(1)/check.txt: $(ECO_REVISION)/$(1)/$(1).odb eco/$(1).patch
	ECO_DESIGN=$$< ECO_NETLIST=$(ECO_REVISION)/$(1)/$(1).v $(ECO_OPENROAD) eco/eco_netlist.tcl > $(ECO_REVISION)/$(1)/netlist.log
	$(call eco_reference,$(ECO_REVISION)/$(1)/check,$(3) $(1),)
	$(ECO_MATCH) check $(ECO_REVISION)/$(1)/$(1).v $(ECO_REVISION)/$(1)/check/reference.v \
	  --liberty $(ECO_MATCH_LIBERTY) --seed 2 --out $$@.partial > /dev/null || { tail -n 12 $$@.partial; exit 1; }
	mv $$@.partial $$@

$(ECO_REVISION)/$(1)/count.txt: $(ECO_REVISION)/$(1)/start.odb $(ECO_REVISION)/$(1)/$(1).odb eco/eco_count.tcl
	ECO_START=$$< ECO_DESIGN=$(ECO_REVISION)/$(1)/$(1).odb ECO_REPORT=$$@.partial ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
	  ECO_MOVE_PERCENT=$(ECO_MOVE_PERCENT) $(ECO_OPENROAD) eco/eco_count.tcl > /dev/null || { cat $$@.partial; exit 1; }
	mv $$@.partial $$@

eco-step-$(1): $(ECO_REVISION)/$(1)/check.txt $(ECO_REVISION)/$(1)/count.txt
	@cat $(ECO_REVISION)/$(1)/count.txt
	@tail -n 1 $(ECO_REVISION)/$(1)/check.txt
endef

$(foreach index,$(shell seq $(words $(ECO_CHAIN))),$(eval $(call eco_step,$(word $(index),$(ECO_CHAIN)),$(if \
  $(filter 1,$(index)),$(ECO_START),$(ECO_REVISION)/$(word $(shell expr $(index) - 1),$(ECO_CHAIN))/$(word \
  $(shell expr $(index) - 1),$(ECO_CHAIN)).odb),$(wordlist 1,$(shell expr $(index) - 1),$(ECO_CHAIN)))))

ECO_LAST = $(lastword $(ECO_CHAIN))
ECO_RESULTS = $(ECO_REVISION)/orfs/results/asap7/coquille_rtr/base

# The steps' new cells sized on the last step's layout (eco/eco_size.tcl), then counted against it
ECO_SIZED = $(ECO_REVISION)/size/sized.odb
eco_changed_cells = awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
  inside && $$1 == "-" && $$2 !~ /^(FILLER|TAP|PHY)/ { if (FNR == NR) master[$$2] = $$3; \
  else if (!($$2 in master)) print $$2, $$3, "new"; else if (master[$$2] != $$3) print $$2, $$3, "turned" }' $(1) $(2)

$(ECO_REVISION)/size/changed_cells.txt: $(ECO_REVISION)/$(ECO_LAST)/$(ECO_LAST).odb
	mkdir -p $(@D)
	$(call eco_changed_cells,$(basename $(ECO_START)).def,$(ECO_REVISION)/$(ECO_LAST)/$(ECO_LAST).def) > $@.partial
	test -s $@.partial
	mv $@.partial $@

$(ECO_SIZED): $(ECO_REVISION)/$(ECO_LAST)/$(ECO_LAST).odb $(ECO_REVISION)/size/changed_cells.txt eco/eco_size.tcl \
  flow/common.tcl flow/eco_nets.tcl
	$(ORFS) WORK_HOME=$(ECO_REVISION)/size/orfs LOG_DIR=$(ECO_REVISION)/size/logs \
	  run RUN_SCRIPT=$(CURDIR)/eco/eco_size.tcl RUN_LOG_NAME_STEM=eco_size FLOW_DIR=$(ECO_REVISION)/size \
	  ECO_INPUT=$(ECO_REVISION)/$(ECO_LAST)/$(ECO_LAST).odb ECO_OUTPUT=$@ ECO_CHANGED=$(ECO_REVISION)/size/changed_cells.txt

$(ECO_REVISION)/size/count.txt: $(ECO_SIZED) eco/eco_count.tcl
	ECO_START=$(ECO_REVISION)/$(ECO_LAST)/$(ECO_LAST).odb ECO_DESIGN=$< ECO_REPORT=$@.partial ECO_CELL_LIMIT=0 \
	  ECO_MOVE_PERCENT=$(ECO_MOVE_PERCENT) $(ECO_OPENROAD) eco/eco_count.tcl > /dev/null || { cat $@.partial; exit 1; }
	mv $@.partial $@

# The revision: its layout, its sources with every patch of the chain, the netlist that synthesis
# makes of them (sign-off proves the layout equal to it) and the GDS
$(ECO_ROUTED)/eco.odb: $(ECO_SIZED) flow/common.tcl flow/eco_reroute.tcl flow/eco.tcl flow/eco_markers.tcl flow/eco_route.tcl
	rm -rf $(ECO_ROUTED)
	mkdir -p $(ECO_ROUTED)
	cp $< $(ECO_ROUTED)/placed.odb
	$(call eco_flow_session,eco_reroute)
	$(call eco_session,$(ECO_ROUTED),$(ORFS) WORK_HOME=$(ECO_ROUTED)/orfs LOG_DIR=$(ECO_ROUTED)/logs run)

# The revision's layout: routed and filled, or with ECO_ROUTE=0 the last step's placed layout
$(ECO_REVISION)/route.odb: $(ECO_REVISION)/route_setting $(if $(filter 1,$(ECO_ROUTE)),$(ECO_ROUTED)/eco.odb,$(ECO_REVISION)/$(ECO_LAST)/$(ECO_LAST).odb)
ifeq ($(ECO_ROUTE),1)
	cp $(ECO_ROUTED)/eco.def $(ECO_REVISION)/route.def
	cp $(ECO_ROUTED)/eco.odb $@
else
	cp $(ECO_REVISION)/$(ECO_LAST)/$(ECO_LAST).def $(ECO_REVISION)/route.def
	cp $(ECO_REVISION)/$(ECO_LAST)/$(ECO_LAST).odb $@
endif

$(ECO_REVISION)/src/design.json: $(foreach name,$(ECO_CHAIN),eco/$(name).patch)
	rm -rf $(ECO_REVISION)/src
	mkdir -p $(ECO_REVISION)/src
	cd $(ECO_FROM) && cp -r $(ECO_SOURCES) $(ECO_REVISION)/src/
	$(foreach name,$(ECO_CHAIN),patch -p1 --batch --no-backup-if-mismatch -d $(ECO_REVISION)/src < eco/$(name).patch &&) true

$(ECO_REVISION)/design.json: $(ECO_REVISION)/src/design.json eco/eco_design.py
	python3 eco/eco_design.py $(ECO_REVISION)/src $@

$(ECO_REVISION)/synth.v: $(ECO_REVISION)/src/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_REVISION)/synth \
	  RTL_FILES="$(call eco_rtl,$(ECO_REVISION)/src)"
	cp $(ECO_REVISION)/synth/synth.v $@

# GDS, merged from the DEF as the base's is
$(ECO_REVISION)/final.gds: $(ECO_REVISION)/route.odb
	mkdir -p $(ECO_RESULTS) $(ECO_REVISION)/logs
	cp $(ECO_REVISION)/route.def $(ECO_RESULTS)/6_final.def
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ORFS) WORK_HOME=$(ECO_REVISION)/orfs LOG_DIR=$(ECO_REVISION)/logs do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

eco-revision: $(foreach name,$(ECO_CHAIN),eco-step-$(name)) $(ECO_REVISION)/size/count.txt $(ECO_REVISION)/route.odb $(ECO_REVISION)/design.json \
  $(ECO_REVISION)/synth.v $(if $(filter 1,$(ECO_ROUTE)),$(ECO_REVISION)/final.gds)

# Picture of the revision with its added and turned cells in red: every component that is new
# against the start layout or has another master there, fill and taps left out
ECO_MARKS = $(ECO_REVISION)/changed_cells.txt
$(ECO_MARKS): $(ECO_REVISION)/route.odb
	$(call eco_changed_cells,$(basename $(ECO_START)).def,$(ECO_REVISION)/route.def) > $@.partial
	test -s $@.partial
	mv $@.partial $@

eco-picture: $(ECO_MARKS)
	$(ORFS) WORK_HOME=$(ECO_ROUTED)/orfs LOG_DIR=$(ECO_ROUTED)/logs run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=picture FLOW_DIR=$(ECO_ROUTED) PICTURE_STAGE=eco PICTURE_MARKS=$(abspath $(ECO_MARKS))
	@echo "changed cells: $$(wc -l < $(ECO_MARKS)), picture $(ECO_ROUTED)/reports/eco.png"

# sign-off of the revision, then the scan shift through every chain of its layout
eco-signoff: eco-revision
	@status=0; \
	signoff run signoff/coquille_rtr_eco.toml -D eco=$(ECO_REVISION) -D start=$(abspath $(ECO_START)) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/coquille_rtr_eco || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(ECO_REVISION)/route.odb SCAN_BUILD=$(ECO_REVISION)/scan || status=1; \
	$(MAKE) --no-print-directory eco-count-bad || status=1; \
	exit $$status

# a layout with one in fifty of its cells moved, which the count must refuse
eco-count-bad: $(ECO_REVISION)/$(firstword $(ECO_CHAIN))/$(firstword $(ECO_CHAIN)).odb
	ECO_DESIGN=$< ECO_BAD=$(ECO_REVISION)/moved_cells.odb $(ECO_OPENROAD) eco/tests/moved_cells.tcl \
	  > $(ECO_REVISION)/moved_cells.log
	@if ECO_START=$(ECO_REVISION)/$(firstword $(ECO_CHAIN))/start.odb ECO_DESIGN=$(ECO_REVISION)/moved_cells.odb \
	  ECO_REPORT=$(ECO_REVISION)/moved_cells.txt ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_MOVE_PERCENT=$(ECO_MOVE_PERCENT) \
	  $(ECO_OPENROAD) eco/eco_count.tcl > /dev/null; then \
	  echo "eco_count.tcl passed a layout with moved cells" >&2; exit 1; \
	else grep -A3 FAIL $(ECO_REVISION)/moved_cells.txt; echo "eco_count.tcl refused the layout with moved cells"; fi
