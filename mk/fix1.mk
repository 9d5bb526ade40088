# Metal fix 1 of the base (release 1.4): sources, synthesis and function checks

# rtl/ and tb/ stay frozen, so the fix's RTL and bench are patched copies
FIX1_BUILD := build/fix1
FIX1_SRC := $(FIX1_BUILD)/src
FIX1_DESIGN := eco/fix1_design.json
FIX1_RTL_PATCH := eco/config_write_error_rtl.patch
FIX1_PATCHES := $(FIX1_RTL_PATCH) $(wildcard eco/config_write_error_tb.patch)
FIX1_SIGNOFF_OUT ?= build/signoff/fix1_function

.PHONY: fix1-sources fix1-synth ci-fix1

# A patch must apply exactly. A copy left half patched is removed.
fix1-sources:
	rm -rf $(FIX1_SRC)
	mkdir -p $(FIX1_SRC)
	cp -R rtl tb $(FIX1_SRC)/
	@for patch in $(FIX1_PATCHES); do \
	  echo "fix1-sources: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FIX1_SRC) < $$patch || { \
	    rm -rf $(FIX1_SRC); echo "fix1-sources: $$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done

# synthesis
# The base's ORFS settings, with the patched files and a work folder of the
# fix's own, so that the base's synthesis is left as it is.
FIX1_ORFS_RESULTS = $(CURDIR)/$(FIX1_BUILD)/orfs/results/ihp-sg13g2/zojila_sf/fix1
FIX1_VERILOG_FILES = $(addprefix $(CURDIR)/,$(shell jq -r '.files[]' $(FIX1_DESIGN)))

$(FIX1_BUILD)/stamps/synth.hash: FORCE
	@scripts/stamp.sh $@ $(FIX1_DESIGN) flow/config.mk $(RTL) $(FIX1_RTL_PATCH)

fix1-synth: $(FIX1_BUILD)/synth.v
$(FIX1_BUILD)/synth.v: $(FIX1_BUILD)/stamps/synth.hash
	$(MAKE) --no-print-directory fix1-sources
	rm -rf $(FIX1_BUILD)/orfs
	$(ORFS_MAKE) WORK_HOME=$(CURDIR)/$(FIX1_BUILD)/orfs FLOW_VARIANT=fix1 VERILOG_FILES="$(FIX1_VERILOG_FILES)" \
	  $(FIX1_ORFS_RESULTS)/1_2_yosys.v
	cp $(FIX1_ORFS_RESULTS)/1_2_yosys.v $@

# lock, design description and testbench of the patched copy
ci-fix1: fix1-sources
	$(SIGNOFF) run signoff/zojila_sf_fix1.toml --only lock,design,bench -j $(THREADS) --out $(FIX1_SIGNOFF_OUT)
