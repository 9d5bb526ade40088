# Scan shift simulation through every chain of the gate netlist

FINAL_V ?= $(BUILD)/final.v
SCAN_SHIFT_OUT := build/scanshift

# bad netlists, each with the step that must reject it
SCAN_SHIFT_BAD := scan_chain_cut:trace scan_flop_on_wrong_clock:trace scan_spare_renamed:trace scan_flop_held_in_reset:simulation

.PHONY: check-scan-shift check-scan-shift-bad scan-shift-netlist

check-scan-shift:
	@mkdir -p $(SCAN_SHIFT_OUT)
	@scripts/check_scan_shift.sh $(FINAL_V) $(SCAN_SHIFT_OUT)/netlist > $(SCAN_SHIFT_OUT)/netlist.log 2>&1; \
	  status=$$?; grep '^FAIL\|^scan-shift:' $(SCAN_SHIFT_OUT)/netlist.log; exit $$status

check-scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_OUT)
	@for case in $(SCAN_SHIFT_BAD); do \
	  name=$${case%%:*}; step=$${case##*:}; log=$(SCAN_SHIFT_OUT)/$$name.log; \
	  if scripts/check_scan_shift.sh $(FINAL_V) $(SCAN_SHIFT_OUT)/$$name tests/cases/$$name.sed > $$log 2>&1; then \
	    echo "scan-shift-bad: FAIL, $$name passed"; exit 1; fi; \
	  if ! grep -q "^scan-shift: FAIL, $$step:" $$log; then \
	    grep '^scan-shift:' $$log; echo "scan-shift-bad: FAIL, $$name was not rejected by the $$step"; exit 1; fi; \
	  echo "$$name: $$(grep '^scan-shift:' $$log | cut -d' ' -f2-)"; \
	done
	@echo "scan-shift-bad: pass, all $(words $(SCAN_SHIFT_BAD)) bad netlists rejected"

# Gate netlist of a stage database, to run the checks before the final netlist
# exists: make scan-shift-netlist, then make check-scan-shift FINAL_V=build/scanshift/7_cts.v.
# The database is read as it stands and never rebuilt from here.
SCAN_SHIFT_ODB ?= $(BUILD)/7_cts.odb

scan-shift-netlist:
	@mkdir -p $(SCAN_SHIFT_OUT)
	NETLIST_ODB=$(SCAN_SHIFT_ODB) NETLIST_V=$(SCAN_SHIFT_OUT)/$(basename $(notdir $(SCAN_SHIFT_ODB))).v \
	  $(OPENROAD) -no_splash -no_init -exit -threads 1 scripts/write_netlist.tcl
