# Four-state reset simulation of the gate netlist in Icarus

FINAL_V ?= $(BUILD)/final.v
RESET_X_NETLIST ?= $(FINAL_V)
RESET_X_OUT ?= build/resetx

.PHONY: check-reset-x check-reset-x-bad

check-reset-x:
	@scripts/reset_x.sh $(RESET_X_NETLIST) $(RESET_X_OUT)/check

# The check must reject a netlist whose snp0_valid register has no reset.
check-reset-x-bad:
	@mkdir -p $(RESET_X_OUT)
	@if scripts/reset_x.sh $(RESET_X_NETLIST) $(RESET_X_OUT)/bad tests/cases/reset_x_snoop_valid_no_reset.sed > $(RESET_X_OUT)/bad.txt; then \
	  cat $(RESET_X_OUT)/bad.txt; echo "check-reset-x-bad: the netlist without the snp0_valid reset passed"; exit 1; fi
	@cat $(RESET_X_OUT)/bad.txt
	@grep -q '^reset-x: FAIL.* snp0_valid is x' $(RESET_X_OUT)/bad.txt || { echo "check-reset-x-bad: rejected for another reason"; exit 1; }
	@echo "check-reset-x-bad: rejected, as it must be"
