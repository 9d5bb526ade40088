# Own checks of the final layout: clock slew, insertion delay and skew, hold buffers, TopMetal2

FINAL_ODB ?= $(BUILD)/final.odb
FINAL_GDS ?= $(BUILD)/final.gds
FINAL_V ?= $(BUILD)/final.v
SIGNOFF_OUT ?= build/signoff/full
PHYSCHECKS_OUT ?= build/physchecks
PYTHON_EXE ?= python3

# specification's limits
CLOCK_SLEW_MAX := 0.5
CLOCK_LATENCY_MAX := 3.0
CLOCK_SKEW_MAX := 0.6
HOLD_SHARE_MAX := 10
SRAM_OFFSET_MAX := 0.1

# hand-off clock
# The registers' mean clk arrival at the slow corner in release 1.1 (run
# r31). The core cluster and the L2 controller are balanced to it without
# top-level delay, so a later release keeps it within 0.05 ns.
CLOCK_MEAN_HANDOFF := 1.864
CLOCK_MEAN_TOLERANCE := 0.05

# Parasitics come from the sign-off run's SPEF, else from an own extraction.
# CHECK_PARASITICS=placement estimates them on a database that is not routed yet.
CHECK_PARASITICS ?= extracted

# repair_timing -hold names its cells holdN. An ECO that names its own adds its pattern here.
HOLD_BUFFER_PATTERN ?= hold[0-9]*

PHYSCHECK_STAGE = $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS)
CLOCK_CHECK_ENV = CHECK_ODB=$(FINAL_ODB) CHECK_OUT=$(PHYSCHECKS_OUT) CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) \
  CHECK_PARASITICS=$(CHECK_PARASITICS) CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX) \
  CLOCK_LATENCY_MAX=$(CLOCK_LATENCY_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) SRAM_OFFSET_MAX=$(SRAM_OFFSET_MAX) \
  CLOCK_MEAN_HANDOFF=$(CLOCK_MEAN_HANDOFF) CLOCK_MEAN_TOLERANCE=$(CLOCK_MEAN_TOLERANCE)

.PHONY: physchecks check-clock-slew check-clock-slew-bad check-clock-latency check-clock-latency-bad check-clock-mean-bad \
  check-hold-share check-hold-share-bad check-topmetal2 check-topmetal2-bad

physchecks: check-clock-slew check-clock-latency check-hold-share check-topmetal2

$(PHYSCHECKS_OUT):
	mkdir -p $@

# clock slew at both corners in both modes
# The sessions run one after another, so the first one's extraction serves the rest.
check-clock-slew: | $(PHYSCHECKS_OUT)
	@failed=0; \
	for corner in slow fast; do for mode in func shift; do \
	  log=$(PHYSCHECKS_OUT)/clock_slew_$${corner}_$$mode.log; \
	  rm -f $$log; \
	  $(CLOCK_CHECK_ENV) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    $(PHYSCHECK_STAGE) scripts/check_clock_slew.tcl > $$log 2>&1 || failed=1; \
	  grep -q "^clock-slew: $$corner $$mode \(pass\|FAIL\)" $$log || { echo "  $$corner $$mode did not finish: `grep -m1 -i '^error\|^\[ERROR' $$log`"; failed=1; }; \
	  grep '^check: .*parasitics\|pins read' $$log | sed 's/^check:/ /'; \
	  grep -m5 '^FAIL' $$log | sed 's/^/    /'; \
	done; done; \
	figures=`awk '/ pins read, / { pins += $$4; if ($$8 > worst) { worst = $$8; where = $$1 " " $$2 " " $$11 } } \
	  /^FAIL/ { over++ } \
	  END { printf "%d pin readings, %d misses, worst %.3f ns (%s)", pins, over, worst, where }' \
	  $(PHYSCHECKS_OUT)/clock_slew_*_*.log`; \
	if [ $$failed = 0 ]; then echo "clock-slew: pass, $$figures"; else echo "clock-slew: FAIL, $$figures"; exit 1; fi

# The check must name the output of a clock buffer swapped for the weakest buffer.
check-clock-slew-bad: | $(PHYSCHECKS_OUT)
	@log=$(PHYSCHECKS_OUT)/clock_slew_bad.log; \
	if $(CLOCK_CHECK_ENV) CHECK_CORNER=slow CHECK_MODE=func CHECK_PATCH=tests/cases/clock_buffer_weak.tcl \
	  $(PHYSCHECK_STAGE) scripts/check_clock_slew.tcl > $$log 2>&1; then \
	  echo "clock-slew-bad: the weakened clock buffer passed"; exit 1; fi; \
	buffer=`sed -n 's/^patch: \([^ ]*\) .*/\1/p' $$log`; \
	if [ -z "$$buffer" ] || ! grep -F "FAIL slow func: $$buffer/X slew" $$log; then \
	  echo "clock-slew-bad: the check failed without naming the weakened buffer, see $$log"; exit 1; fi; \
	echo "clock-slew-bad: rejected, as it must be"

# insertion delay and skew at the slow corner, functional mode
check-clock-latency: | $(PHYSCHECKS_OUT)
	@log=$(PHYSCHECKS_OUT)/clock_latency.log; \
	rm -f $$log; \
	$(CLOCK_CHECK_ENV) CHECK_CORNER=slow CHECK_MODE=func \
	  $(PHYSCHECK_STAGE) scripts/check_clock_latency.tcl > $$log 2>&1; status=$$?; \
	grep '^check: .*parasitics\|^  \|^FAIL' $$log | sed 's/^check:/ /'; \
	grep -m5 '^late: ' $$log | sed 's/^late:/    late:/'; \
	grep '^clock-latency: ' $$log || echo "clock-latency: FAIL, the check did not finish: `grep -m1 -i '^error\|^\[ERROR' $$log`"; \
	[ $$status = 0 ] && grep -q '^clock-latency: pass' $$log

# Sinks behind the leaf swapped for a delay cell must be named as late.
check-clock-latency-bad: | $(PHYSCHECKS_OUT)
	@log=$(PHYSCHECKS_OUT)/clock_latency_bad.log; \
	if $(CLOCK_CHECK_ENV) CHECK_CORNER=slow CHECK_MODE=func CHECK_PATCH=tests/cases/clock_leaf_delayed.tcl \
	  $(PHYSCHECK_STAGE) scripts/check_clock_latency.tcl > $$log 2>&1; then \
	  echo "clock-latency-bad: the delayed clock leaf passed"; exit 1; fi; \
	late=`sed -n 's/^patch: load \(.*\)/late: \1 /p' $$log | grep -F -f - $$log | head -3`; \
	if [ -z "$$late" ]; then \
	  echo "clock-latency-bad: the check failed, but not at the delayed leaf, see $$log"; exit 1; fi; \
	echo "$$late"; \
	echo "clock-latency-bad: rejected, as it must be"

# A delay cell behind the clk entry and another ahead of each SRAM clock
# buffer must move the registers' mean off the hand-off and the SRAMs off it.
check-clock-mean-bad: | $(PHYSCHECKS_OUT)
	@log=$(PHYSCHECKS_OUT)/clock_mean_bad.log; \
	if $(CLOCK_CHECK_ENV) CHECK_CORNER=slow CHECK_MODE=func CHECK_PATCH=tests/cases/clock_entry_delayed.tcl \
	  $(PHYSCHECK_STAGE) scripts/check_clock_latency.tcl > $$log 2>&1; then \
	  echo "clock-mean-bad: the delayed clock entry passed"; exit 1; fi; \
	grep "^FAIL slow func clk: registers' mean\|^FAIL slow func clk: SRAM clock pins" $$log; \
	if [ `grep -c "^FAIL slow func clk: registers' mean\|^FAIL slow func clk: SRAM clock pins" $$log` != 2 ]; then \
	  echo "clock-mean-bad: the check failed without naming both the mean and the SRAMs, see $$log"; exit 1; fi; \
	echo "clock-mean-bad: rejected, as it must be"

# hold buffers' share of standard-cell area, and the utilization for information
check-hold-share: | $(PHYSCHECKS_OUT)
	@log=$(PHYSCHECKS_OUT)/hold_share.log; \
	rm -f $$log; \
	CHECK_ODB=$(FINAL_ODB) HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' HOLD_SHARE_MAX=$(HOLD_SHARE_MAX) \
	  $(PHYSCHECK_STAGE) scripts/check_hold_share.tcl > $$log 2>&1; status=$$?; \
	grep '^  ' $$log; \
	grep '^hold-share: ' $$log || echo "hold-share: FAIL, the check did not finish: `grep -m1 -i '^error\|^\[ERROR' $$log`"; \
	[ $$status = 0 ] && grep -q '^hold-share: pass' $$log

# The check must reject a layout whose buffers all carry hold buffers' names.
check-hold-share-bad: | $(PHYSCHECKS_OUT)
	@log=$(PHYSCHECKS_OUT)/hold_share_bad.log; \
	if CHECK_ODB=$(FINAL_ODB) CHECK_PATCH=tests/cases/hold_buffers_renamed.tcl HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' \
	  HOLD_SHARE_MAX=$(HOLD_SHARE_MAX) $(PHYSCHECK_STAGE) scripts/check_hold_share.tcl > $$log 2>&1; then \
	  echo "hold-share-bad: the renamed buffers passed"; exit 1; fi; \
	grep '^hold-share: FAIL' $$log || { echo "hold-share-bad: the check stopped without a verdict, see $$log"; exit 1; }; \
	echo "hold-share-bad: rejected, as it must be"

# no shape on TopMetal2 or its via anywhere in the GDS
GDS_TOP ?= $(shell jq -r .top design.json)
GDS_LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

check-topmetal2:
	@$(PYTHON_EXE) scripts/check_topmetal2.py --gds $(FINAL_GDS) --top $(GDS_TOP) --map $(GDS_LAYER_MAP)

# The check must reject a TopMetal2 rectangle, a missing top cell and a file that is no GDS.
check-topmetal2-bad: | $(PHYSCHECKS_OUT)
	@gds=$(PHYSCHECKS_OUT)/topmetal2_rectangle.gds; \
	$(PYTHON_EXE) tests/cases/topmetal2_rectangle.py --map $(GDS_LAYER_MAP) --top $(GDS_TOP) --out $$gds || exit 1; \
	for case in "$$gds $(GDS_TOP)" "$$gds missing_top" "tests/cases/topmetal2_rectangle.py $(GDS_TOP)"; do \
	  set -- $$case; \
	  if $(PYTHON_EXE) scripts/check_topmetal2.py --gds $$1 --top $$2 --map $(GDS_LAYER_MAP); then \
	    echo "topmetal2-bad: $$1 with top cell $$2 passed"; exit 1; fi; \
	done; \
	echo "topmetal2-bad: rejected, as it must be"
