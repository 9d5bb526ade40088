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
