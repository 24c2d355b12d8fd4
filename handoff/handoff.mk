# Hand-off views of a revision for the top level, from its routed database

HANDOFF_NAME ?= base
# The ECO revision's layout, GDS and sign-off run (eco/eco.mk)
ifeq ($(HANDOFF_NAME),eco)
HANDOFF_DB ?= $(ECO_REVISION)/route.odb
HANDOFF_GDS ?= $(ECO_REVISION)/final.gds
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/coquille_rtr_eco
endif
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_DB ?= $(FLOW_LAYOUT)
HANDOFF_GDS ?= $(HANDOFF_FLOW)/final.gds
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/coquille_rtr
HANDOFF_BUILD ?= build/handoff
HANDOFF_RUN ?= $(HANDOFF_NAME) revision, commit $(shell git rev-parse --short HEAD)
# A trial takes a placed database and an uncommitted tree, and times on placement estimates.
HANDOFF_TRIAL ?=

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_INPUTS = Makefile handoff constraints flow
handoff_dir = $(abspath $(HANDOFF_BUILD))/$(HANDOFF_NAME)
handoff_work = $(handoff_dir)/work
handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_dir)/coquille_rtr_$(corner).lib)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_dir)/$(mode)_$(corner).sdc))
handoff_extraction = $(handoff_work)/extracted.spef
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_dir)/coquille_rtr_$(corner).spef)
handoff_scripts = handoff/common.tcl
# Each session prints its run time and peak memory, which on the full block decide how many can share
# the machine.
handoff_session = env time -f "handoff session $(2): %e s, peak %M KB" \
  $(ORFS) WORK_HOME=$(handoff_work)/orfs LOG_DIR=$(handoff_dir)/logs run \
  HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(handoff_dir) HANDOFF_TRIAL=$(HANDOFF_TRIAL) \
  RUN_SCRIPT=$(CURDIR)/handoff/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# A trial's views are timed without parasitics, so they do not wait for the SPEF.
handoff_parasitics = $(if $(HANDOFF_TRIAL),,$(handoff_dir)/coquille_rtr_%.spef)

.PHONY: handoff handoff-gds handoff-abstract handoff-spef handoff-views handoff-sdc handoff-pins \
  handoff-reports handoff-check handoff-check-lef handoff-check-sdc handoff-test handoff-check-lef-bad \
  handoff-check-sdc-bad handoff-compare-sdc-bad pin-table

handoff: handoff-gds handoff-abstract handoff-spef handoff-views handoff-sdc handoff-pins handoff-reports handoff-check
	@git rev-parse HEAD > $(handoff_dir)/commit
	@cd $(handoff_dir) && sha256sum $(notdir $(handoff_views) $(handoff_sdcs) $(handoff_spefs)) coquille_rtr.gds \
	  coquille_rtr.lef coquille_rtr.v coquille_rtr_pg.v pin_order.csv clock_arrival_*.txt > sha256sums
	@echo "hand-off of the $(HANDOFF_NAME) revision in $(handoff_dir)"

handoff-gds: $(handoff_dir)/coquille_rtr.gds
handoff-abstract: $(handoff_dir)/coquille_rtr.lef
handoff-spef: $(handoff_spefs)
handoff-views: $(handoff_views)
handoff-sdc: $(handoff_sdcs)
handoff-pins: $(handoff_dir)/pin_order.csv

# Inputs, each taken by the content of the file. The flow is not rebuilt from here.
$(handoff_work)/database: FORCE
	@mkdir -p $(@D)
	@test -f $(HANDOFF_DB) || { echo "handoff: no database at $(HANDOFF_DB)" >&2; exit 1; }
	@if [ -z "$(HANDOFF_TRIAL)" ] && [ -n "$$(git status --porcelain -- $(HANDOFF_INPUTS))" ]; then \
	  git status --short -- $(HANDOFF_INPUTS) >&2; \
	  echo "handoff: the views come from committed files alone; commit these first" >&2; exit 1; fi
	@{ sha256sum < $(HANDOFF_DB) | cut -d' ' -f1; echo 'trial $(HANDOFF_TRIAL)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: database $(HANDOFF_DB)"; fi

$(handoff_dir)/coquille_rtr.gds: FORCE
	@mkdir -p $(@D)
	@test -f $(HANDOFF_GDS) || { echo "handoff: no GDS at $(HANDOFF_GDS); make finish writes it" >&2; exit 1; }
	@cmp -s $(HANDOFF_GDS) $@ || { cp $(HANDOFF_GDS) $@ && echo "handoff: GDS $(HANDOFF_GDS)"; }

$(handoff_dir)/coquille_rtr.lef $(handoff_dir)/coquille_rtr.v $(handoff_dir)/coquille_rtr_pg.v &: \
    $(handoff_work)/database handoff/abstract.tcl $(handoff_scripts)
	$(call handoff_session,abstract,abstract) HANDOFF_LEF=$(handoff_dir)/coquille_rtr.lef \
	  HANDOFF_NETLIST=$(handoff_dir)/coquille_rtr.v HANDOFF_PG_NETLIST=$(handoff_dir)/coquille_rtr_pg.v

$(handoff_extraction): $(handoff_work)/database handoff/extract.tcl $(handoff_scripts)
	$(call handoff_session,extract,extract) HANDOFF_SPEF=$@

# The kit's extraction rules hold one process corner, so each corner's file is the same extraction.
$(handoff_dir)/coquille_rtr_%.spef: $(handoff_extraction)
	cp $< $@

# Timing views, one session a corner, from the functional constraints without their driving cell
$(handoff_work)/views.sdc: $(wildcard constraints/*.sdc) handoff/resolve_sdc.tcl
	@mkdir -p $(@D)
	tclsh handoff/resolve_sdc.tcl constraints/func.sdc $@ -drop set_driving_cell \
	  -title "Coquille-RTR functional constraints for the timing views, without driving cells"

$(handoff_dir)/coquille_rtr_%.lib: $(handoff_work)/views.sdc $(handoff_work)/database $(handoff_parasitics) \
    handoff/views.tcl $(handoff_scripts)
	$(call handoff_session,views,views_$*) HANDOFF_CORNER=$* HANDOFF_SDC=$(handoff_work)/views.sdc \
	  HANDOFF_SPEF=$(handoff_dir)/coquille_rtr_$*.spef HANDOFF_VIEW=$@ HANDOFF_ARRIVALS=$(handoff_work)/arrival_$*.tcl
	@grep -c 'timing_type' $@ | sed 's/^/handoff: arcs in $(notdir $@): /'

$(handoff_work)/arrival_%.tcl: $(handoff_dir)/coquille_rtr_%.lib ;

# Constraints of each mode for the top level, one file a corner because the port delays count
# from the block's clock pins and take that corner's mean register arrival
define handoff_sdc_rule
$(handoff_dir)/$(1)_$(2).sdc: constraints/$(1).sdc $(wildcard constraints/*.sdc) handoff/resolve_sdc.tcl \
    $(handoff_work)/arrival_$(2).tcl
	tclsh handoff/resolve_sdc.tcl constraints/$(1).sdc $$@ -arrivals $(handoff_work)/arrival_$(2).tcl \
	  -title "Coquille-RTR constraints, mode $(1), corner $(2), $(HANDOFF_RUN)"
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

$(handoff_dir)/pin_order.csv: $(handoff_work)/database handoff/pin_order.tcl $(handoff_scripts)
	$(call handoff_session,pin_order,pin_order) HANDOFF_PINS=$@ \
	  HANDOFF_TITLE="Pin order of coquille_rtr, written by handoff/pin_order.tcl from the $(HANDOFF_RUN)"

# The committed table of the base revision
PIN_TABLE = doc/pin_order.csv
pin-table: $(handoff_work)/database
	$(call handoff_session,pin_order,pin_table) HANDOFF_PINS=$(CURDIR)/$(PIN_TABLE) \
	  HANDOFF_TITLE="Pin order of coquille_rtr, generated by handoff/pin_order.tcl (make pin-table) from the $(HANDOFF_RUN)"

# Reports of the sign-off run on this very database and GDS
handoff-reports: $(handoff_work)/database $(handoff_dir)/coquille_rtr.gds
	@test -f $(HANDOFF_SIGNOFF)/report.json -a -d $(HANDOFF_SIGNOFF)/timing -a -d $(HANDOFF_SIGNOFF)/ir || { \
	  echo "handoff: no sign-off reports in $(HANDOFF_SIGNOFF); make signoff writes them" >&2; exit 1; }
	@grep -q "$$(head -1 $<)" $(HANDOFF_SIGNOFF)/report.json || { \
	  echo "handoff: the sign-off run in $(HANDOFF_SIGNOFF) judged another database than $(HANDOFF_DB)" >&2; exit 1; }
	@grep -q "$$(sha256sum < $(HANDOFF_GDS) | cut -d' ' -f1)" $(HANDOFF_SIGNOFF)/report.json || { \
	  echo "handoff: the sign-off run in $(HANDOFF_SIGNOFF) judged another GDS than $(HANDOFF_GDS)" >&2; exit 1; }
	rm -rf $(handoff_dir)/reports
	mkdir -p $(handoff_dir)/reports
	cp $(HANDOFF_SIGNOFF)/report.json $(handoff_dir)/reports/
	cd $(HANDOFF_SIGNOFF) && find timing -name '*.rpt' -exec cp --parents {} $(handoff_dir)/reports \;
	cd $(HANDOFF_SIGNOFF) && find ir \( -name '*.log' -o -name '*.csv' \) -exec cp --parents {} $(handoff_dir)/reports \;

# Checks of the views
HANDOFF_SDC_FORBIDDEN = ^[[:space:]]*source|/opt/|/work/|/var/|/home/|/tmp/|\$$::env|FLOW_HOME|PLATFORM_DIR|file join|info script|at_mean_arrival|mean_clock_arrival|reference_pin
handoff-check: handoff-check-lef handoff-check-sdc

handoff-check-lef: $(handoff_dir)/coquille_rtr.lef handoff/check_lef.tcl
	$(call handoff_session,check_lef,check_lef) HANDOFF_CHECK_LEF=$<

# Each standalone file names no tool or project folder and reads back into the same constraints
# as the mode's own files, port by port. The timer reads both at the slow corner, since the files
# of the other corners differ only in the arrival that the comparison adds.
handoff-check-sdc: $(handoff_sdcs) handoff/effective_sdc.tcl handoff/compare_sdc.tcl
	@for file in $(handoff_sdcs); do \
	  if grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $$file; then \
	    echo "handoff: $$file does not stand alone" >&2; exit 1; fi; \
	done; echo "handoff: $(words $(handoff_sdcs)) constraint files stand alone"
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,effective_sdc,effective_$${mode}) HANDOFF_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    HANDOFF_EFFECTIVE=$(handoff_work)/effective_$${mode}.sdc > /dev/null || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,effective_sdc,effective_$${mode}_$${corner}) \
	      HANDOFF_SDC=$(handoff_dir)/$${mode}_$${corner}.sdc \
	      HANDOFF_EFFECTIVE=$(handoff_work)/effective_$${mode}_$${corner}.sdc > /dev/null || exit 1; \
	    tclsh handoff/compare_sdc.tcl $(handoff_work)/effective_$${mode}.sdc \
	      $(handoff_work)/effective_$${mode}_$${corner}.sdc $(handoff_work)/arrival_$${corner}.tcl || exit 1; \
	  done; \
	done

# Broken cases that the checks must refuse
handoff-test: handoff-check-lef-bad handoff-check-sdc-bad handoff-compare-sdc-bad

handoff-check-lef-bad: $(handoff_dir)/coquille_rtr.lef
	@mkdir -p $(handoff_work)/bad
	awk '/^  PIN xp_in_flit\[5\]$$/ { skip = 1 } skip && /^  END xp_in_flit\[5\]$$/ { skip = 0; next } \
	  !skip' $< | awk '/^    LAYER M5 ;$$/ && obs { getline; next } /^  OBS/ { obs = 1 } { print }' \
	  > $(handoff_work)/bad/missing.lef
	@if $(call handoff_session,check_lef,check_lef_bad) HANDOFF_CHECK_LEF=$(handoff_work)/bad/missing.lef \
	  > $(handoff_work)/bad/check_lef.log 2>&1; then \
	  echo "check_lef passed a LEF without a pin and an obstruction" >&2; exit 1; fi
	@grep -q 'FAULT: pin xp_in_flit\[5\] is missing' $(handoff_work)/bad/check_lef.log && \
	  grep -q 'FAULT: M5 holds shapes' $(handoff_work)/bad/check_lef.log || { \
	  echo "check_lef failed for another reason, see $(handoff_work)/bad/check_lef.log" >&2; exit 1; }
	@grep FAULT $(handoff_work)/bad/check_lef.log
	@echo "check_lef refused the LEF without a pin and an obstruction"

handoff-check-sdc-bad:
	@if grep -nE '$(HANDOFF_SDC_FORBIDDEN)' constraints/func.sdc constraints/router_ports.sdc > /dev/null; then \
	  echo "the standalone check refuses the project's own constraint files"; \
	else echo "the standalone check passed constraints that source other files" >&2; exit 1; fi

handoff-compare-sdc-bad: $(handoff_dir)/func_SS.sdc
	@mkdir -p $(handoff_work)/bad
	grep -v 'set_false_path -hold -from \[get_ports {rst_router_n}\]' $< > $(handoff_work)/bad/func_SS.sdc
	@cmp -s $< $(handoff_work)/bad/func_SS.sdc && { echo "the broken case no longer changes func_SS.sdc" >&2; exit 1; } || true
	$(call handoff_session,effective_sdc,effective_func) HANDOFF_SDC=$(CURDIR)/constraints/func.sdc \
	  HANDOFF_EFFECTIVE=$(handoff_work)/effective_func.sdc > /dev/null
	$(call handoff_session,effective_sdc,effective_bad) HANDOFF_SDC=$(handoff_work)/bad/func_SS.sdc \
	  HANDOFF_EFFECTIVE=$(handoff_work)/bad/effective_func_SS.sdc > /dev/null
	@if tclsh handoff/compare_sdc.tcl $(handoff_work)/effective_func.sdc $(handoff_work)/bad/effective_func_SS.sdc \
	  $(handoff_work)/arrival_SS.tcl > $(handoff_work)/bad/compare.log; then \
	  echo "compare_sdc passed constraints without the reset's hold exception" >&2; exit 1; fi
	@grep -q 'rst_router_n' $(handoff_work)/bad/compare.log || { \
	  cat $(handoff_work)/bad/compare.log; echo "compare_sdc failed for another reason" >&2; exit 1; }
	@cat $(handoff_work)/bad/compare.log
	@echo "compare_sdc refused the constraints without the reset's hold exception"
