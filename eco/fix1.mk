# Metal fix 1 of the base (release 1.4): sources, synthesis and function checks.
# Kept out of the build and CI. It runs at commit 473733a, where this file is mk/fix1.mk.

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

# layout of the fix on the routed base
# The changed nets are routed in a scratch session with every other net held.
# A held net in a routing error, of the scratch router or of the check of
# the final layout, is released and routed again in the next round, when its
# wires stay on the fix's layers.
FIX1_LAYOUT := build/zojila_sf/fix1
FIX1_ROUTE_LAYERS ?= Metal2-Metal3
FIX1_ROUTE_ROUNDS ?= 4
FIX1_ROUTE_ENV = FIX1_BUILD=$(FIX1_LAYOUT) FIX1_ROUTE_LAYERS=$(FIX1_ROUTE_LAYERS) FIX1_ROUTE_ITERATIONS=10 FIX1_ACCESS_POINTS=10
FIX1_ORFS_LAYOUT = $(CURDIR)/$(FIX1_LAYOUT)/orfs
FIX1_ORFS_LAYOUT_RESULTS = $(FIX1_ORFS_LAYOUT)/results/ihp-sg13g2/zojila_sf/fix1
FIX1_ORFS_LAYOUT_LOGS = $(FIX1_ORFS_LAYOUT)/logs/ihp-sg13g2/zojila_sf/fix1
FIX1_LAYOUT_SIGNOFF_OUT ?= build/signoff/fix1

.PHONY: fix1-layout fix1-gds fix1-layers signoff-fix1

$(FIX1_LAYOUT)/stamps/layout.hash: FORCE
	@scripts/stamp.sh $@ flow/settings.tcl flow/extraction.tcl flow/zojila_sf_func.sdc eco/fix1_nets.tcl eco/fix1.tcl eco/fix1_route.tcl eco/fix1_final.tcl

fix1-layout: $(FIX1_LAYOUT)/final.odb
$(FIX1_LAYOUT)/final.odb $(FIX1_LAYOUT)/final.def $(FIX1_LAYOUT)/final.v &: $(FINAL_ODB) $(FIX1_LAYOUT)/stamps/layout.hash
	mkdir -p $(FIX1_LAYOUT)/logs
	rm -f $(FIX1_LAYOUT)/released_nets.txt $(FIX1_LAYOUT)/blocking_nets.txt
	FIX1_BASE_ODB=$(FINAL_ODB) $(FIX1_ROUTE_ENV) $(STAGE) -log $(FIX1_LAYOUT)/logs/fix1_edit.log eco/fix1.tcl
	@done=0; \
	for round in $$(seq $(FIX1_ROUTE_ROUNDS)); do \
	  echo "fix1-layout: routing round $$round"; \
	  $(FIX1_ROUTE_ENV) $(STAGE) -log $(FIX1_LAYOUT)/logs/fix1_route_$$round.log eco/fix1_route.tcl > /dev/null || exit 1; \
	  grep '^fix1 route' $(FIX1_LAYOUT)/logs/fix1_route_$$round.log; \
	  if [ -s $(FIX1_LAYOUT)/blocking_nets.txt ]; then cat $(FIX1_LAYOUT)/blocking_nets.txt >> $(FIX1_LAYOUT)/released_nets.txt; continue; fi; \
	  $(FIX1_ROUTE_ENV) $(STAGE) -log $(FIX1_LAYOUT)/logs/fix1_final_$$round.log eco/fix1_final.tcl > /dev/null || exit 1; \
	  grep '^fix1 final' $(FIX1_LAYOUT)/logs/fix1_final_$$round.log; \
	  if [ -s $(FIX1_LAYOUT)/blocking_nets.txt ]; then cat $(FIX1_LAYOUT)/blocking_nets.txt >> $(FIX1_LAYOUT)/released_nets.txt; continue; fi; \
	  done=1; break; \
	done; \
	if [ $$done != 1 ]; then echo "fix1-layout: routing errors remain after $(FIX1_ROUTE_ROUNDS) rounds"; exit 1; fi

# GDS by the flow's KLayout script, from the DEF in the fix's own ORFS work
# folder, where the flow's layer file finds the LEFs
fix1-gds: $(FIX1_LAYOUT)/final.gds
$(FIX1_LAYOUT)/final.gds: $(FIX1_LAYOUT)/final.def
	mkdir -p $(FIX1_ORFS_LAYOUT_RESULTS) $(FIX1_ORFS_LAYOUT_LOGS)
	cp $(FIX1_LAYOUT)/final.def $(FIX1_ORFS_LAYOUT_RESULTS)/6_final.def
	$(ORFS_MAKE) FLOW_VARIANT=fix1 WORK_HOME=$(FIX1_ORFS_LAYOUT) do-gds
	cp $(FIX1_ORFS_LAYOUT_RESULTS)/6_final.gds $@

# shapes per GDS layer that differ between the base and the fix
fix1-layers: $(FINAL_GDS) $(FIX1_LAYOUT)/final.gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py --map $(GDS_LAYER_MAP) $(FINAL_GDS) $(FIX1_LAYOUT)/final.gds | tee $(FIX1_LAYOUT)/reports/fix1_layers.txt

signoff-fix1: $(FIX1_LAYOUT)/final.gds $(FIX1_LAYOUT)/final.v $(FIX1_BUILD)/synth.v
	$(SIGNOFF) run signoff/zojila_sf_fix1.toml -j $(THREADS) --out $(FIX1_LAYOUT_SIGNOFF_OUT) $(SIGNOFF_ARGS)
