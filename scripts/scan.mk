# Scan shift simulation of the stitched netlist

SCAN_BUILD ?= build/scan
SCAN_DESIGN ?= $(FLOW_LAYOUT)
SCAN_NETLIST ?=
PYTHON ?= python3

scan_dir = $(abspath $(SCAN_BUILD))
scan_netlist = $(or $(SCAN_NETLIST),$(scan_dir)/netlist.v)
scan_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
scan_liberty = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,L R SL, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)))
scan_shift = $(PYTHON) scripts/scan_shift.py --liberty $(scan_liberty) \
  --macro-models sim/fakeregfile_64x64.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv \
  --chains $(call scan_setting,SCAN_CHAINS) --fabric-chain $(call scan_setting,SCAN_FABRIC_CHAIN)

.PHONY: scan-netlist scan-shift scan-shift-bad scan-shift-bad-swap scan-shift-bad-tie scan-shift-inverted

# The netlist is written afresh on every run, so that it always comes from SCAN_DESIGN.
scan-netlist: $(if $(SCAN_NETLIST),,$(SCAN_DESIGN))
ifeq ($(SCAN_NETLIST),)
	@mkdir -p $(scan_dir)
	rm -f $(scan_netlist)
	$(ORFS) WORK_HOME=$(scan_dir)/orfs LOG_DIR=$(scan_dir)/logs \
	  run RUN_SCRIPT=$(CURDIR)/scripts/scan_shift_netlist.tcl RUN_LOG_NAME_STEM=scan_netlist \
	  SCAN_DESIGN=$(abspath $(SCAN_DESIGN)) SCAN_NETLIST=$(scan_netlist)
	test -s $(scan_netlist)
endif

scan-shift: scan-netlist
	$(scan_shift) --out $(scan_dir)/shift $(scan_netlist)

# Netlists with a broken chain, which the simulation must refuse
scan-shift-bad: scan-shift-bad-swap scan-shift-bad-tie

scan-shift-bad-swap scan-shift-bad-tie: scan-shift-bad-%: scan-netlist
	@mkdir -p $(scan_dir)/bad_$*
	$(PYTHON) tests/scan/edit_chain.py $* $(scan_netlist) $(scan_dir)/bad_$*/netlist.v
	@if $(scan_shift) --out $(scan_dir)/bad_$* $(scan_dir)/bad_$*/netlist.v; then \
	  echo "scan-shift passed a netlist with a broken chain ($*)" >&2; exit 1; fi
	@grep -q '^shift mismatch in chains' $(scan_dir)/bad_$*/scan_shift.rpt || { \
	  echo "scan-shift failed on the $* case, but not in the simulation" >&2; exit 1; }
	@echo "scan-shift refused the broken chain ($*)"

# An inverter put into one chain, which must pass with that chain's polarity turned over
scan-shift-inverted: scan-netlist
	@mkdir -p $(scan_dir)/inverted
	$(PYTHON) tests/scan/edit_chain.py invert $(scan_netlist) $(scan_dir)/inverted/netlist.v
	$(scan_shift) --out $(scan_dir)/inverted $(scan_dir)/inverted/netlist.v
	@awk '$$4 == 1 && $$10 == "pass" { found = 1 } END { exit !found }' $(scan_dir)/inverted/scan_shift.rpt || { \
	  echo "scan-shift shows no passing chain with the inverter" >&2; exit 1; }
