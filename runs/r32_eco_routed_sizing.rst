r32: the ECO with a sizing round on its own extraction
=======================================================

Trial of the ECO stage on run r30's base database (the route-stage trial
of r29's global route), four threads, followed by the ECO's GDS and a
sign-off run of the ECO configuration without its lock, bench, coverage,
mutants and record checks. It is not a release build: release build r31
started before this change and runs the ECO without it.

Setup after routing
-------------------

In runs r27, r29 and r30 the ECO's setup repair read one snoop-port endpoint
as met on its estimate, and the routed layout read it 0.12 ns worse, because
its new nets are timed from placement until they are routed:

.. list-table::
   :header-rows: 1

   * - run (margin kept by the repair)
     - estimate after the repair
     - routed
   * - r27 (none)
     - +0.079 ns
     - -0.041 ns
   * - r29 (80 ps)
     - +0.068 ns
     - -0.050 ns
   * - r30 (150 ps)
     - +0.084 ns
     - -0.040 ns

A larger margin did not help, since the repair found no further move past
+0.084 ns. After routing, the last check for nets in pieces leaves an
extraction of the ECO's own layout, and the ECO now reads it for one more
round of setup repair by sizing alone (a swapped pin or a new net would be
timed without its wire). On r30's base that round resized one cell and
routed its four nets again::

  eco: extracted, slow: setup -0.040 ns, hold 0.088 ns, no slew over its limit
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  eco: 1 cells resized on the extracted layout, 4 nets to reroute
  eco: final: added 73 delay cells, 187 buffers, 11 diodes, 0 others; resized 104, moved 79, removed 0; 454 of 58066 base cells touched (0.78%, budget 2322)
  eco: routed, slow: setup 0.090 ns, hold 0.088 ns, no slew over its limit
  eco: routed, fast: setup 2.138 ns, hold 0.046 ns, no slew over its limit

The resized cell is _61044_, a sg13g2_mux2_1 now sg13g2_mux2_2. The repair's
own table counted one inserted buffer in that call, but the cell count did not
change (73 delay cells and 187 buffers before and after), so the figure is
carried over from the ECO's earlier setup rounds.

Port nets
---------

With straight guides (run r30) the seven port nets over 0.8 ns on the base
are routed along their pin's row, and no pin is over its limit at either
corner on the ECO's extraction, against 22 input port-net pins up to 0.972 ns
in run r29.

Sign-off of the trial
---------------------

The base database of this trial is bit-identical to that of release build
r31 (the same MD5 for final.odb), so the trial is the ECO of the release's
base with this change. The ECO configuration's checks, run on the trial's
GDS, netlist and database::

  PASS  equiv        6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  FAIL  slack        39 of 40 items passed
          fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
          zojila_sf_eco:slack:setup/func/slow_1p08V_125C: remove the row
  PASS  frozen       8 of 8 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed, 1813 s
  figures: setup_slack_ns=0.090334 hold_slack_ns=0.046258 eco_touched_cells_pct=0.76278

Size, placement, structure, antenna, grid, crossings, parasitics, corners,
exceptions, constrained, sdc, macros, power and IR passed too. Slack passed
every item and failed only on the pending row that the release build still
needs. The design check failed in this run because the trial's copy of the
repository left out doc/, and passed on its own once doc/ was copied in.
Goals could not judge the bench's throughput and latency figures, since the
bench was not run; the ECO's budget goal (0.76% of cells) passed. Lock,
bench, coverage, mutants and record were not run, nor were the views built
from this layout. The own checks ran on it with the ECO's settings, as make
signoff-eco runs them, and passed::

  scan-shift: pass, 9 chains of 54 to 732 flops (5908 in all) shift 17877 bits out as sent
  reset-x: pass, 11 control outputs low in reset and known after it, in 433 clk and 81 ring_clk samples
  clock-slew: pass, 45356 pin readings, 0 misses, worst 0.199 ns (slow func clkbuf_leaf_3_clk_tap_band_east_clock/A)
  clock-latency: pass, slow corner, func mode: clk up to 2.094 ns with skew 0.574 ns, ring_clk up to 0.925 ns with skew 0.058 ns
  hold-share: pass, hold buffers 0.81% of standard-cell area, under 10%; utilization 41.8%
  topmetal2: pass, no shape on TopVia2 (133), TopMetal2 (134) in zojila_sf of build/zojila_sf/eco/final.gds

Their bad cases were not run here.

.. list-table::
   :header-rows: 1

   * - ECO figure (slow corner unless named)
     - run r29
     - run r30 (ECO on the trial base)
     - run r32
   * - setup WNS
     - -0.050 ns
     - -0.040 ns
     - +0.090 ns
   * - hold WNS, fast, 60 ps uncertainty
     - +0.018 ns
     - +0.046 ns
     - +0.046 ns
   * - input port-net pins over 0.8 ns
     - 22 (0.972 ns)
     - 0
     - 0
   * - cells touched
     - 0.75%
     - 0.78%
     - 0.76% (sign-off's figure)

The r30 column is the ECO's own report on its extraction; r29 and r32 are
sign-off figures.
