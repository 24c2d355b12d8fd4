# ECO patches, each tried on its own copy of the frozen sources: bench, trial synthesis and a
# comparison of cells and allocator timing with the base netlist

ECO_PATCHES = $(basename $(notdir $(wildcard eco/*.patch)))
ECO_BUILD ?= build/eco
ECO_ROOT = $(abspath $(ECO_BUILD))
ECO_SOURCES = rtl tb model sim design.json
ECO_FROM ?= .
ECO_BASE_NETLIST ?= $(FLOW_DIR)/synth.v
ECO_CELL_LIMIT = 150

.PHONY: eco eco-test eco-base-timing eco-compare-bad

eco: $(foreach name,$(ECO_PATCHES),eco-bench-$(name) eco-compare-$(name))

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
