r29: the release build
======================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone at eight threads,
RTL 55ccf17, with an empty build folder. The flow through GDS ran first as
``make gds`` at commit c4b0905, so that the base's pending row could be set
from the flow's routed figure before sign-off. ``make signoff`` then ran at
commit 90ad2b8, which differs from c4b0905 only in the ECO's files, the
documents and ``signoff/pending``, and found every stage of the base up to
date. Its ECO
stage stopped (below), and after the fix ``make signoff-eco`` and ``make
views`` ran in the same clone at commit 1f606e8. The base's flow files are
the same at all three commits.

This build carries the repair stage's later clocks for the issue-loop gates
(run r28), the ECO's repair with 80 ps of setup in hand, and its routing of
nets left in pieces.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - setup WNS
     - TNS
     - hold WNS
     - issue loop, worst gate enable
   * - placed
     - +0.050 ns
     - 0
     - -0.145 ns
     - +0.776 ns
   * - on the tree
     - -0.229 ns
     - -1.335 ns
     - -0.297 ns
     - -0.229 ns
   * - repaired on the tree (8 gates delayed)
     - +0.014 ns
     - 0
     - +0.025 ns
     - +0.168 ns
   * - global route, repaired
     - -0.123 ns
     - -0.167 ns
     - +0.045 ns
     - +0.026 ns
   * - extracted, before the routed repair
     - -0.150 ns
     - -0.420 ns
     - -0.034 ns
     -
   * - extracted, after it (40 cells, 80 nets)
     - -0.106 ns
     - -0.106 ns
     - +0.029 ns
     - -0.106 ns
   * - sign-off
     - -0.106 ns
     - -0.106 ns
     - +0.029 ns (fast)
     - -0.106 ns

The global route's final report has no overflow. Sign-off::

  OPEN  slack        38 of 39 items passed
        setup/func/slow_1p08V_125C: -0.10579 ns (at least 0),
        g_bank[1].u_bank.u_tracker.g_slot[3].stored_victim[8]$_DFF_P_/Q to
        g_core[0].u_ingress.g_queue[1].u_gate.u_cell/GATE; 1 of 12607 endpoints miss
  PASS  drc          3 of 3 items passed, 1867 s
  PASS  lvs          11 of 11 items passed
  SIGNOFF OPEN zojila_sf (not signed off): 28 passed; open: slack

Every other class passes, among them DRC, LVS, antennas, equivalence, the
RTL and gate-level benches, coverage (lines 100%, branches 98.8%), mutants
(93.3%, control 95%), electrical, clocks (port-register skew 0.370 ns),
IR drop (0.054%) and power (100.2 mW). The own checks::

  scan-shift: pass, 9 chains of 54 to 732 flops (5908 in all) shift 17877 bits out as sent
  reset-x: pass, 11 control outputs low in reset and known after it
  clock-slew: pass, 45332 pin readings, 0 misses, worst 0.198 ns
  clock-latency: FAIL, slow corner, func mode: clk up to 2.098 ns with skew 0.624 ns
    SRAM clock pins 1.783 to 2.054 ns, mean 1.875 ns against the registers' 1.863 ns
  hold-share: pass, hold buffers 0.69% of standard-cell area; utilization 41.6%
  topmetal2: pass
  floorplan, floorplan crossing: pass, 0 data nets across a stack

The delayed gates did what run r28 showed at global route, and the worst
gate enable came out 0.132 ns worse once routed. Against run r27 the capture
clock of core 0's queue 1 gate is 0.124 ns later, but the path from bank 1's
tracker arrives 0.166 ns later: the repair at global route, which saw the
gate with slack, left a sg13g2_buf_2 where r27 had a sg13g2_buf_4, and most
stages of the path read 10 to 70 ps slower. The one routed repair round moved the
miss from -0.150 to -0.106 ns. The path crosses the block through 40 stages
and 6.5 ns of logic and wire, and the issue-loop cluster (FP3-1) remains the
fix that would shorten it.

Register skew is 0.624 ns, 0.020 ns over r27's, from both ends: the same
south-band queue register is 8 ps earlier and the same result-lane register
11 ps later. Neither branch was touched by the change.
