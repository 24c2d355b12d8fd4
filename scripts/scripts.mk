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
