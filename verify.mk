# Verification and sign-off targets

SIGNOFF_CONFIG = signoff/coquille_rtr.toml
SIGNOFF_OUT = build/signoff

.PHONY: bench mutants coverage early signoff own-signoff test

# RTL, bench and mutants, as CI runs them
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# Line and branch coverage of all runs, in CI from the RTL freeze on
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Constraints and taps on the globally placed database
early: $(FLOW_DIR)/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# The test command of the README: everything that CI runs
test:
	@passed=0; failed=0; \
	for target in bench mutants coverage sram-checks sram-checks-bad eco-access eco-access-bad ci-flow early check-floorplan check-floorplan-bad; do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else echo "=== make $$target failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of both revisions: every stage from the checkout to GDS, the command on the
# routed design and the project's own scripts on the same design, then the ECO revision built
# on that layout and signed off (eco/eco.mk). Each miss stands in signoff/pending.
# The clock-tree script reads the routed layout's extraction: on the placement estimate it read
# r16's spread as 80.1 ps, on the extraction 157.7 ps.
ROUTED = $(FLOW_LAYOUT)
ROUTED_SPEF = $(FLOW_LAYOUT_SPEF)
OWN_SIGNOFF = fourstate fourstate-bad vt-mix vt-mix-bad clock-tree clock-tree-bad \
  scan-shift scan-shift-bad check-floorplan check-floorplan-bad

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
signoff: finish
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/coquille_rtr || status=1; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

own-signoff: $(ROUTED)
	@passed=0; failed=0; \
	for target in $(OWN_SIGNOFF); do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target VT_DESIGN=$(ROUTED) CLOCK_DESIGN=$(ROUTED) CLOCK_SPEF=$(ROUTED_SPEF) \
	    SCAN_DESIGN=$(ROUTED) FLOORPLAN_DESIGN=$(ROUTED); then passed=$$((passed + 1)); \
	  else echo "=== make $$target failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
