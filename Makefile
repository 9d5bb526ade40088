# Zojila-SF implementation flow: ORFS synthesis, then the flow's own OpenROAD stages

BUILD := build/zojila_sf
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS ?= 6
OPENROAD ?= openroad
SIGNOFF ?= signoff

ORFS_CONFIG := $(CURDIR)/flow/config.mk
ORFS_RESULTS := $(CURDIR)/$(BUILD)/orfs/results/ihp-sg13g2/zojila_sf/base
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ORFS_CONFIG) NUM_CORES=$(THREADS)

RTL := $(shell jq -r '.files[]' design.json)
SDC := flow/zojila_sf_func.sdc flow/zojila_sf_shift.sdc flow/zojila_sf_base.sdc flow/zojila_sf_crossings.sdc
COMMON := flow/settings.tcl $(SDC)

STAGE = mkdir -p $(LOGS) && $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS)

.PHONY: all synth floorplan scan pdn place ci-flow ci-checks check-floorplan check-floorplan-bad signoff-early clean-flow FORCE
all: place

# stage stamps hash the committed inputs of each stage
$(STAMPS)/synth.hash: FORCE
	@scripts/stamp.sh $@ design.json flow/config.mk $(RTL)
$(STAMPS)/floorplan.hash: FORCE
	@scripts/stamp.sh $@ $(COMMON) flow/floorplan.tcl
$(STAMPS)/scan.hash: FORCE
	@scripts/stamp.sh $@ $(COMMON) flow/scan.tcl
$(STAMPS)/pdn.hash: FORCE
	@scripts/stamp.sh $@ $(COMMON) flow/pdn.tcl
$(STAMPS)/gpl.hash: FORCE
	@scripts/stamp.sh $@ $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl
$(STAMPS)/dpl.hash: FORCE
	@scripts/stamp.sh $@ $(COMMON) flow/detail_place.tcl

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(STAMPS)/synth.hash
	rm -rf $(BUILD)/orfs
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan: outline, macros, keep-outs, pins
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan.hash
	$(STAGE) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

# scan replacement, before the grid
scan: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/scan.hash
	$(STAGE) -log $(LOGS)/3_scan.log flow/scan.tcl

# power grid
pdn: $(BUILD)/4_pdn.odb
$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(STAMPS)/pdn.hash
	$(STAGE) -log $(LOGS)/4_pdn.log flow/pdn.tcl

# global placement and scan stitching
gpl: $(BUILD)/5_gpl.odb
$(BUILD)/5_gpl.odb: $(BUILD)/4_pdn.odb $(STAMPS)/gpl.hash
	$(STAGE) -log $(LOGS)/5_gpl.log flow/global_place.tcl

# repair and detailed placement
place: $(BUILD)/6_dpl.odb
$(BUILD)/6_dpl.odb: $(BUILD)/5_gpl.odb $(STAMPS)/dpl.hash
	$(STAGE) -log $(LOGS)/6_dpl.log flow/detail_place.tcl
