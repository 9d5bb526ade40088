# Hand-off views of each revision: GDS, LEF, Liberty, netlist, SPEF and SDC

VIEWS_OUT ?= build/views
ECO_BUILD ?= $(BUILD)/eco
VIEW_THREADS ?= 2
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_STAGE = $(OPENROAD) -no_splash -no_init -exit -threads $(VIEW_THREADS)

# hand-off clock
# Release 1.1's clk tree arcs (run r33), earliest and latest by corner. The
# chip is balanced to them, so a later release keeps them within 0.05 ns.
VIEW_CLK_HANDOFF := slow_1p08V_125C 1.367 1.914 typ_1p20V_25C 0.864 1.254 fast_1p32V_m40C 0.592 0.872
VIEW_CLK_TOLERANCE := 0.05
VIEW_CHECK_ENV = VIEW_CLK_HANDOFF="$(VIEW_CLK_HANDOFF)" VIEW_CLK_TOLERANCE=$(VIEW_CLK_TOLERANCE)

# The ECO revision is handed off once it has a sign-off configuration.
VIEW_REVISIONS ?= base $(if $(wildcard signoff/zojila_sf_eco.toml),eco)

.PHONY: views views-base views-eco check-views-handoff check-views-handoff-bad
views: $(addprefix views-,$(VIEW_REVISIONS))

# Each revision's models against release 1.1's arcs, once all are written.
check-views-handoff: views
	@status=0; for revision in $(VIEW_REVISIONS); do \
	  VIEW_OUT=$(VIEWS_OUT)/$$revision $(VIEW_CHECK_ENV) $(VIEW_STAGE) flow/views_check.tcl \
	    > $(VIEWS_OUT)/logs/handoff_$$revision.log 2>&1 || status=1; \
	  grep '^views: .* clk m.._clock_tree_path\|^FAIL' $(VIEWS_OUT)/logs/handoff_$$revision.log | sed "s/^/$$revision: /"; \
	done; exit $$status

# The base's models against a slow-corner reference 0.3 ns later must fail.
check-views-handoff-bad: views-base
	@if VIEW_OUT=$(VIEWS_OUT)/base VIEW_CLK_TOLERANCE=$(VIEW_CLK_TOLERANCE) \
	  VIEW_CLK_HANDOFF="$(shell echo '$(VIEW_CLK_HANDOFF)' | awk '{ $$2 += 0.3; $$3 += 0.3; print }')" \
	  $(VIEW_STAGE) flow/views_check.tcl > $(VIEWS_OUT)/logs/handoff_bad.log 2>&1; then \
	  echo "check-views-handoff-bad: a 0.3 ns shift passed"; exit 1; fi
	@grep '^FAIL views: slow_1p08V_125C clk min_clock_tree_path moved' $(VIEWS_OUT)/logs/handoff_bad.log \
	  || { echo "check-views-handoff-bad: the shift was not named"; exit 1; }
	@echo "check-views-handoff-bad: rejected, as it must be"

# rules of one revision: name, database, GDS, netlist, mode SDC with % for the mode
# The inputs are named by absolute path, so that make compares their times but
# never starts the flow's rules for them. The views take the layout as it was
# built and stop at a missing input.
define view_rules
$(1)_views := $(addprefix $(VIEWS_OUT)/$(1)/zojila_sf,.gds .lef .v $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
views-$(1): $$($(1)_views) $(VIEWS_OUT)/logs/$(1)/models.log
	@echo "views-$(1): $$(words $$($(1)_views)) views in $(VIEWS_OUT)/$(1)"

$(VIEWS_OUT)/logs/$(1):
	mkdir -p $$@

# GDS and netlist as built
$(VIEWS_OUT)/$(1)/zojila_sf.gds: $(abspath $(3))
	@mkdir -p $$(@D)
	@test -s $$< || { echo "views: $$< is empty"; exit 1; }
	cp $$< $$@
$(VIEWS_OUT)/$(1)/zojila_sf.v: $(abspath $(4))
	@mkdir -p $$(@D)
	@test -s $$< || { echo "views: $$< is empty"; exit 1; }
	cp $$< $$@

# parasitics of the three corners from one extraction
$(VIEW_CORNERS:%=$(VIEWS_OUT)/$(1)/zojila_sf_%.spef) &: $(abspath $(2)) flow/views_extract.tcl | $(VIEWS_OUT)/logs/$(1)
	@VIEW_ODB=$(2) VIEW_OUT=$(VIEWS_OUT)/$(1) $(VIEW_STAGE) flow/views_extract.tcl > $(VIEWS_OUT)/logs/$(1)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/$(1)/extract.log; exit 1; }
	@grep '^views:' $(VIEWS_OUT)/logs/$(1)/extract.log

# abstract, read back against the layout
$(VIEWS_OUT)/$(1)/zojila_sf.lef: $(abspath $(2)) flow/views_abstract.tcl | $(VIEWS_OUT)/logs/$(1)
	@VIEW_ODB=$(2) VIEW_OUT=$(VIEWS_OUT)/$(1) $(VIEW_STAGE) flow/views_abstract.tcl > $(VIEWS_OUT)/logs/$(1)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/$(1)/abstract.log; exit 1; }
	@grep '^views:' $(VIEWS_OUT)/logs/$(1)/abstract.log

# timing model of one corner, each in a session of its own
$(VIEWS_OUT)/$(1)/zojila_sf_%.lib: $(VIEWS_OUT)/$(1)/zojila_sf_%.spef $(abspath $(2)) $(subst %,func,$(5)) $(SDC) flow/views_model.tcl
	@VIEW_ODB=$(2) VIEW_SDC=$(subst %,func,$(5)) VIEW_CORNER=$$* VIEW_OUT=$(VIEWS_OUT)/$(1) \
	  $(VIEW_STAGE) flow/views_model.tcl > $(VIEWS_OUT)/logs/$(1)/model_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/$(1)/model_$$*.log; exit 1; }
	@grep '^views:' $(VIEWS_OUT)/logs/$(1)/model_$$*.log

# The models must agree on their pins and fall in delay from slow to fast.
$(VIEWS_OUT)/logs/$(1)/models.log: $(VIEW_CORNERS:%=$(VIEWS_OUT)/$(1)/zojila_sf_%.lib) flow/views_check.tcl
	@VIEW_OUT=$(VIEWS_OUT)/$(1) $(VIEW_STAGE) flow/views_check.tcl > $$@.part 2>&1 \
	  || { grep '^FAIL\|^Error' $$@.part; exit 1; }
	@mv $$@.part $$@
	@grep '^views:' $$@

# constraints of one mode, written with the clock arrivals resolved, then read
# back without the sign-off's procedures, which must give the same slack
$(VIEWS_OUT)/$(1)/zojila_sf_%.sdc: $(5) $(SDC) $(abspath $(2)) $(VIEWS_OUT)/$(1)/zojila_sf_slow_1p08V_125C.spef $(VIEWS_OUT)/$(1)/zojila_sf_fast_1p32V_m40C.spef flow/views_sdc.tcl
	@VIEW_ODB=$(2) VIEW_SDC=$$< VIEW_MODE=$$* VIEW_OUT=$(VIEWS_OUT)/$(1) \
	  $(VIEW_STAGE) flow/views_sdc.tcl > $(VIEWS_OUT)/logs/$(1)/sdc_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/$(1)/sdc_$$*.log; exit 1; }
	@VIEW_READBACK=1 VIEW_ODB=$(2) VIEW_SDC=$$< VIEW_MODE=$$* VIEW_OUT=$(VIEWS_OUT)/$(1) \
	  $(VIEW_STAGE) flow/views_sdc.tcl > $(VIEWS_OUT)/logs/$(1)/sdc_$$*_readback.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/$(1)/sdc_$$*_readback.log; rm -f $$@; exit 1; }
	@grep '^views:' $(VIEWS_OUT)/logs/$(1)/sdc_$$*.log $(VIEWS_OUT)/logs/$(1)/sdc_$$*_readback.log | sed 's/^[^:]*://'
	@test "`sed -n 's/.* written, //p' $(VIEWS_OUT)/logs/$(1)/sdc_$$*.log`" = "`sed -n 's/.* read back, //p' $(VIEWS_OUT)/logs/$(1)/sdc_$$*_readback.log`" \
	  || { echo "views: $$@ reads back with other slack"; rm -f $$@; exit 1; }
endef

$(eval $(call view_rules,base,$(FINAL_ODB),$(FINAL_GDS),$(FINAL_V),flow/zojila_sf_%.sdc))
$(eval $(call view_rules,eco,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/final.gds,$(ECO_BUILD)/final.v,eco/zojila_sf_eco_%.sdc))
