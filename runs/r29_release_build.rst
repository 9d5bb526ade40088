r29: the release build
======================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone at eight threads,
RTL 55ccf17, with an empty build folder. The flow through GDS ran first as
``make gds`` at commit c4b0905, so that the base's pending row could be set
from the flow's routed figure before sign-off. ``make signoff`` then ran at
commit 90ad2b8, which differs from c4b0905 only in the ECO's files, the
documents and ``signoff/pending``, and found every stage of the base up to
date. Its ECO stage stopped, and after two fixes (below) ``make
signoff-eco`` and ``make views`` ran in the same clone, last at commit
8556db0. The base's flow files are the same at all these commits.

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

ECO revision
------------

The ECO ran three times on the release base. The first stopped in its
antenna round::

  [INFO GRT-0015] Inserted 9 diodes.
  [ERROR DRT-0352] Input route guides are congested.

The ECO's global route accepts its congestion (``-allow_congestion``), but
repair_antennas routed the nine nets it gave a diode without that flag, so
their guides were marked congested and the router refused them. Those nets
are now routed again with ``-allow_congestion`` before the router runs
(commit 1f606e8).

The second ran through and was signed off, and failed on routing and DRC::

  FAIL  routing      5 of 9 items passed
        fail rules/Min_Area/Metal2: 15367
  FAIL  drc          3 of 7 items passed
        fail rule/M2.d: 40902 of 'Min. Metal2 area (um2) = 0.144'
        fail rule/M3.d: 6859, rule/M4.d: 2454, rule/M2.b: 9
  SIGNOFF FAIL zojila_sf_eco (not signed off): 26 passed; failed: routing, drc; open: slack, electrical

Its search for nets in pieces (run r28) extracted the routed database
itself after the last detailed route. The extraction reorders every net's
wire, and the rewritten wires lost the router's minimum-area patches: net
_00000_, untouched by the ECO, had its Metal2 patch at (1227.36, 21.00) um
in the base's DEF and none in the ECO's. The search now extracts a saved
copy in a session of its own (commit 8556db0), and the ECO's DEF keeps
84,886 patches against the base's 84,634. The own checks' bad cases for
clock slew and clock latency also failed on that layout, since the ECO left
its clock cells dont_touch in the database and the bad case could not swap
one (ODB-0368). The ECO now clears those flags before it writes the
database. The third run is the one reported here.

.. list-table::
   :header-rows: 1

   * - ECO step
     - cells touched (of 58,063)
     - slow setup
     - slow hold (60 ps)
     - fast hold (60 ps)
     - port-net pins over 0.8 ns
   * - base, read with the ECO's constraints
     -
     - -0.106 ns
     - +0.022 ns
     - +0.009 ns
     - 308 pins (1.053 ns)
   * - transition repair (184 buffers, 100 resized, 49 moved)
     - 333
     -
     -
     -
     -
   * - hold repair (63 delay cells)
     - 396
     -
     -
     -
     -
   * - setup repair, 80 ps in hand (3 buffers, 4 resized)
     - 403
     - +0.068 ns (estimate)
     - +0.095 ns
     - +0.050 ns
     - 21 pins (1.049 ns, estimate)
   * - legalized, routed, 9 antenna diodes
     - 444
     - -0.050 ns
     - +0.088 ns
     - +0.042 ns
     - 22 pins (0.972 ns)

The detailed router again left a clock trunk net in pieces
(clk_root_south_clock), which the ECO found and routed again in one round.
Sign-off of the third run (``make signoff-eco SIGNOFF_ARGS=--record``)::

  OPEN  electrical   17 of 19 items passed
        slew/func/slow_1p08V_125C: 22 pins over; worst input26889/A 0.9718 ns (at most 0.8)
  OPEN  slack        38 of 39 items passed
        setup/func/slow_1p08V_125C: -0.050445 ns, g_bank[0].u_bank.u_tracker.snoop_pending[0]$_DFF_PN0_/Q
        to g_snoop[0].u_snoop_out.snp_addr[9]$_DFF_PN0_/D; 1 of 12607 endpoints miss
  PASS  frozen       8 of 8 items passed (logic, clock tree, ports, pins, outline, TopMetal1)
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed, 1710 s
  PASS  lvs          11 of 11 items passed
  PASS  goals        5 of 5 items passed (eco_touched_cells_pct 0.74907, at most 4)
  SIGNOFF OPEN zojila_sf_eco (not signed off): 28 passed; open: slack, electrical

Equivalence to the frozen RTL, the benches on the ECO netlist, antennas,
clocks (port-register skew 0.369 ns), IR drop (0.054%) and power pass. Hold
at 60 ps reads +0.018 ns at the fast corner in sign-off, against +0.042 ns
in the ECO's own extraction. The own checks on the ECO layout::

  scan-shift: pass, 9 chains of 54 to 732 flops (5908 in all) shift 17877 bits out as sent
  reset-x: pass, 11 control outputs low in reset and known after it
  clock-slew: pass, 45332 pin readings, 0 misses, worst 0.199 ns
  clock-latency: FAIL, clk up to 2.094 ns with skew 0.622 ns (SRAMs +0.010 ns on the mean)
  hold-share: pass, hold buffers 0.79% of standard-cell area; utilization 41.8%
  topmetal2: pass
  eco-frozen: pass, 14 SRAMs and 75531 supply shapes as in the base

Each bad case was rejected as it must be. ``make views`` wrote and read back
the 11 views of each revision. The ECO's clock tree arcs are within 4 ps of
the base's (``clk`` 1.318 to 1.910 ns at the slow corner, against 1.320 to
1.914 ns).

The ECO's setup miss is the same snoop-port endpoint as on run r27, where the
ECO's estimate again read it as met (+0.068 ns). Its input port-net
transition misses are of the same kind as on r27 but more (22 pins,
0.972 ns, against 15 and 0.857 ns); the base's port nets were routed anew in
this build, and why more of them detour was not traced.
