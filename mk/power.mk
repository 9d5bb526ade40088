# Power of a stage's database at the typical corner, with the workload's
# activity from the last sign-off of the same netlist

POWER_STAGE ?= final
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_OUT ?= $(BUILD)/reports

# A routed database is read with the sign-off's extraction.
power-report:
	@mkdir -p $(POWER_OUT)
	@if [ "$(POWER_STAGE)" = final ]; then \
	  spef="POWER_SPEF_TYP=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef POWER_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef"; \
	  odb=$(FINAL_ODB); \
	else \
	  spef=""; odb=$(BUILD)/$(POWER_STAGE).odb; \
	fi; \
	env $$spef POWER_ODB=$$odb POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(POWER_OUT)/power_$(POWER_STAGE).rpt \
	  $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) flow/power_report.tcl > $(POWER_OUT)/power_$(POWER_STAGE).log 2>&1 || \
	  { tail -3 $(POWER_OUT)/power_$(POWER_STAGE).log; exit 1; }
	@sed -n '/^Total/p' $(POWER_OUT)/power_$(POWER_STAGE).rpt

.PHONY: power-report

# SRAM accesses in the workload run of the RTL bench, counted by a probe bound
# into the testbench. The SRAM and clock gate models are those of the last
# sign-off's bench build.
PROBE_OUT ?= build/sram_probe
PROBE_MODELS ?= $(SIGNOFF_OUT)/bench/models.sv
sram-access-probe:
	@test -f $(PROBE_MODELS) || { echo "sram-access-probe: $(PROBE_MODELS) is missing, run the sign-off's bench first"; exit 1; }
	@mkdir -p $(PROBE_OUT)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(PROBE_OUT)/obj --cc --main --exe --prefix Vbench --top-module zsf_tb \
	  -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl \
	  $(PROBE_MODELS) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/zsf_ref_model.sv tb/zsf_tb.sv scripts/sram_access_probe.sv > $(PROBE_OUT)/build.log 2>&1
	$(MAKE) -C $(PROBE_OUT)/obj -f Vbench.mk -j $(THREADS) > $(PROBE_OUT)/make.log 2>&1
	$(PROBE_OUT)/obj/bench +verilator+seed+1 +test=workload +period_ns=7.5 > $(PROBE_OUT)/run.log 2>&1
	@grep '^BENCH PASS' $(PROBE_OUT)/run.log > /dev/null || { echo "sram-access-probe: the workload run failed, see $(PROBE_OUT)/run.log"; exit 1; }
	@grep '^PROBE' $(PROBE_OUT)/run.log

.PHONY: sram-access-probe
