# Own sign-off scripts: four-state reset simulation, Vt mix, clock insertion and spread

SCRIPTS_BUILD ?= build/scripts
VT_DESIGN ?= $(FLOW_DIR)/synth.v
CLOCK_DESIGN ?= $(FLOW_DIR)/cts.odb
CLOCK_SPEF ?=
CLOCK_CORNERS = slow fast
scripts_dir = $(abspath $(SCRIPTS_BUILD))

.PHONY: own-checks fourstate fourstate-bad vt-mix vt-mix-bad clock-tree clock-tree-bad

# Every script on the design, then every script on its broken case
own-checks:
	@passed=0; failed=0; \
	for target in fourstate fourstate-bad vt-mix vt-mix-bad clock-tree clock-tree-bad; do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else echo "=== make $$target failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset simulation in Icarus
fourstate:
	python3 scripts/fourstate.py --out $(scripts_dir)/fourstate

# The output port's ready register without its reset, which the simulation must refuse
fourstate-bad:
	@mkdir -p $(scripts_dir)/fourstate_bad
	sed -f tests/cases/fourstate_no_reset.sed rtl/rtr_output_port.sv > $(scripts_dir)/fourstate_bad/rtr_output_port.sv
	@if cmp -s rtl/rtr_output_port.sv $(scripts_dir)/fourstate_bad/rtr_output_port.sv; then \
	  echo "fourstate-bad: the case no longer changes rtr_output_port.sv" >&2; exit 1; fi
	@if python3 scripts/fourstate.py --out $(scripts_dir)/fourstate_bad \
	  --replace rtl/rtr_output_port.sv=$(scripts_dir)/fourstate_bad/rtr_output_port.sv > $(scripts_dir)/fourstate_bad/check.log; then \
	  echo "fourstate passed a register without reset" >&2; exit 1; fi
	@grep -q '^unknown: xp_out_ready' $(scripts_dir)/fourstate_bad/check.log || { \
	  cat $(scripts_dir)/fourstate_bad/check.log; echo "fourstate failed for another reason" >&2; exit 1; }
	@grep 'fourstate: FAIL' $(scripts_dir)/fourstate_bad/check.log
	@echo "fourstate refused the register without reset"

# SLVT share of a netlist or database
vt-mix: $(VT_DESIGN)
	@mkdir -p $(scripts_dir)
	python3 scripts/vt_mix.py $< --report $(scripts_dir)/vt_mix.txt

# A small netlist with three SLVT cells in five
vt-mix-bad:
	@mkdir -p $(scripts_dir)
	@if python3 scripts/vt_mix.py tests/cases/vt_mix_slvt.v > $(scripts_dir)/vt_mix_bad.log; then \
	  cat $(scripts_dir)/vt_mix_bad.log; echo "vt-mix passed a netlist over the SLVT share" >&2; exit 1; fi
	@grep -q '^SLVT share 60.0% of 5 cells, limit 35.0%: FAIL$$' $(scripts_dir)/vt_mix_bad.log || { \
	  cat $(scripts_dir)/vt_mix_bad.log; echo "vt-mix failed for another reason" >&2; exit 1; }
	@echo "vt-mix refused the netlist over the SLVT share"

# Insertion and spread, one corner per OpenROAD session. Both corners run before the verdict.
clock_tree_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$(2) \
  CLOCK_DESIGN=$(abspath $(1)) CLOCK_CORNER=$(2) CLOCK_SPEF=$(if $(3),$(abspath $(3))) \
  CLOCK_REPORT=$(scripts_dir)/$(4)_$(2).txt

clock-tree: $(CLOCK_DESIGN)
	@mkdir -p $(scripts_dir)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(call clock_tree_run,$<,$$corner,$(CLOCK_SPEF),clock_tree) || failed=1; \
	done; \
	test $$failed -eq 0

# One register behind sixteen buffers and one leaf buffer cut off, at the slow corner
clock-tree-bad: $(CLOCK_DESIGN)
	@mkdir -p $(scripts_dir)
	rm -f $(scripts_dir)/bad_clock_tree.odb $(scripts_dir)/bad_clock_tree.odb.txt $(scripts_dir)/clock_tree_bad_slow.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_clock_tree.tcl RUN_LOG_NAME_STEM=bad_clock_tree \
	  CLOCK_DESIGN=$(abspath $<) CLOCK_BAD_DESIGN=$(scripts_dir)/bad_clock_tree.odb
	@if $(call clock_tree_run,$(scripts_dir)/bad_clock_tree.odb,slow,,clock_tree_bad) > /dev/null; then \
	  echo "clock-tree passed a broken clock tree" >&2; exit 1; fi
	@victim=$$(sed -n 's/^delayed //p' $(scripts_dir)/bad_clock_tree.odb.txt); \
	report=$(scripts_dir)/clock_tree_bad_slow.txt; \
	grep -F "clk_fabric: spread" $$report | grep -qF "$$victim" && grep -q "no clock reaches" $$report || { \
	  echo "clock-tree failed for another reason, see $$report" >&2; exit 1; }
	@sed -n '/^FAIL/,$$p' $(scripts_dir)/clock_tree_bad_slow.txt
	@echo "clock-tree refused the broken clock tree"

# Static drop from the top level's feed points (flow/feed_points.toml) with the grid of the current
# settings rebuilt on a placed or routed database, and instance power from a sign-off power report
DROP_DESIGN ?= $(FLOW_LAYOUT)
DROP_POWER ?= build/signoff/coquille_rtr/power/instances.tsv
DROP_SOURCES ?= flow/feed_points.toml
drop_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/grid_drop.tcl RUN_LOG_NAME_STEM=$(1) \
  DROP_DESIGN=$(abspath $(DROP_DESIGN)) DROP_POWER=$(abspath $(DROP_POWER)) DROP_SOURCES=$(abspath $(2)) \
  DROP_LIMITS=$(CURDIR)/signoff/coquille_rtr.limits.toml DROP_REGRID=1

.PHONY: feed-points grid-drop grid-drop-bad
feed-points:
	python3 scripts/feed_points.py

grid-drop: $(DROP_DESIGN)
	$(call drop_run,grid_drop,$(DROP_SOURCES))

# The grid of run r09 (0.8 um M8 straps, M9 every 10.8 um, M5 every 5.4 um) under the same bumps,
# which must not pass
grid-drop-bad: $(DROP_DESIGN)
	@mkdir -p $(FLOW_DIR)/logs
	python3 scripts/feed_points.py --straps '1.6 3.8 10.8 5.0' --out $(FLOW_DIR)/feed_points_r09.toml
	@if $(call drop_run,grid_drop_bad,$(FLOW_DIR)/feed_points_r09.toml) STRAPS_M5='0.12 0.072 5.4 0.3' STRAPS_M8='0.8 1.9 5.4 1.6' \
	  STRAPS_M9='1.6 3.8 10.8 5.0' MACRO_STRAPS_M5='0.12 0.96 2.16 0.3' > $(FLOW_DIR)/logs/grid_drop_bad.out; then \
	  echo "grid-drop passed the r09 grid" >&2; exit 1; fi
	@grep -q "static drop over the limit" $(FLOW_DIR)/logs/grid_drop_bad.out || { \
	  tail -20 $(FLOW_DIR)/logs/grid_drop_bad.out; echo "grid-drop failed for another reason" >&2; exit 1; }
	@grep "drop .* mV" $(FLOW_DIR)/logs/grid_drop_bad.out
	@echo "grid-drop refused the r09 grid"

# The SRAM checks' derate in the constraints, and the same constraints without it
SRAM_CHECKS = sta -no_splash -exit scripts/sram_checks.tcl
.PHONY: sram-checks sram-checks-bad

sram-checks:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SRAM_CHECKS_DIR=$(scripts_dir)/sram_checks \
	  SRAM_CHECKS_SDC=constraints/boundary.sdc $(SRAM_CHECKS)

sram-checks-bad:
	@mkdir -p $(scripts_dir)/sram_checks_bad
	grep -v -- '-cell_check' constraints/boundary.sdc > $(scripts_dir)/sram_checks_bad/boundary.sdc
	@if cmp -s constraints/boundary.sdc $(scripts_dir)/sram_checks_bad/boundary.sdc; then \
	  echo "sram-checks-bad: the case no longer changes boundary.sdc" >&2; exit 1; fi
	@if PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SRAM_CHECKS_DIR=$(scripts_dir)/sram_checks_bad \
	  SRAM_CHECKS_SDC=$(scripts_dir)/sram_checks_bad/boundary.sdc $(SRAM_CHECKS) > $(scripts_dir)/sram_checks_bad/check.log; then \
	  cat $(scripts_dir)/sram_checks_bad/check.log; echo "sram checks passed constraints without the check derate" >&2; exit 1; fi
	@grep 'sram checks: FAIL' $(scripts_dir)/sram_checks_bad/check.log
	@echo "sram checks refused the constraints without the check derate"
