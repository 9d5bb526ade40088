r48: release build of commit 840482b (release 1.2)
====================================================

One ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone of
commit 840482b with an empty build folder, alone on the machine apart from
a few short runs of the repair stage from r46's tree database. It started
at 14:01 and ended at 17:19 (3 h 18 min) with no failed step: both
revisions got SIGNOFF PASS, every own check passed and every bad case was
rejected, and the views of both revisions were written, read back and held
to release 1.1's clock arcs. This run is the build of release 1.2.

Same layout as r46 up to global routing
---------------------------------------

Synthesis, placement, the tree stage and the repair stage gave r46's
databases bit for bit, and the global route stage gave r46's placement,
timing reports and log (its database differs from r46's in 4 bytes that
no instance, orientation, cell or route guide count shows). The repair
stage's mirroring pass flipped 23942 cells, as in r46, where r40 and r44
had 23941.

Repeated from r46's tree database in this session at eight threads, 18
runs of the repair stage mirrored 23942 cells in 9 and 23941 in the other
9. Six of them were compared whole, and each gave r46's or r40's database
bit for bit, as its count said. In six runs that also wrote the database just before the
mirroring pass, that database was the same every time, and the pass alone,
run in a new session on it, gave 23941 in each of 8 runs at one and at
eight threads. So it is the pass inside the stage's session that varies.
The pass keeps its nets in a hash map keyed by their address in memory
(OpenROAD's ``OptimizeMirroring``), so the order in which it tries cells can
follow the session's earlier allocations. That is the likely cause, read in
the source and not shown by a run. Switching off address randomization (``setarch -R``, 10 of the runs) and a
single allocation arena (6 of them) did not make it repeat. A release build can
therefore give either of two layouts from the same commit.

Route stage
-----------

The route stage ran the repair round and the two trim rounds of the
current commit in its own session. The first round took out the two
padding buffers above the launching capture register of r46's failing
path, sized up the earliest register's decode leaf and then sized the
layout on the trimmed wires::

  route repair 1, before: setup WNS -0.532 ns, TNS -1.890 ns, hold WNS 0.028 ns
  clock hand-off: as routed, registers from 1.599 to 2.175 ns, mean 1.889 ns
  clock hand-off: clk_pad_17 removed (0.137 ns) above g_bank\[0\].u_bank.g_way\[5\].u_way.captured_word\[11\]$_DFF_P_, path slack -0.260 ns
  clock hand-off: clk_pad_50 removed (0.144 ns) above g_bank\[0\].u_bank.g_way\[5\].u_way.captured_word\[11\]$_DFF_P_, path slack -0.154 ns
  clock hand-off: late end trimmed by 31 buffers and 0 moves, registers from 1.599 to 2.099 ns, mean 1.885 ns
  clock hand-off: clkbuf_2_3__f_g_bank\[0\].u_bank.g_way\[5\].u_way.decode_clk from sg13g2_buf_4 to sg13g2_buf_8, g_bank\[0\].u_bank.g_way\[5\].u_way.entry\[12\]$_DFF_P_ at 1.599 ns
  clock hand-off 1, trimmed: setup WNS -0.097 ns, TNS -0.097 ns, hold WNS 0.030 ns
  clock hand-off 1, sized: setup WNS 0.030 ns, TNS 0.000 ns, hold WNS 0.030 ns
  clock hand-off: as routed, registers from 1.547 to 2.106 ns, mean 1.886 ns
  clock hand-off: late end trimmed by 9 buffers and 0 moves, registers from 1.547 to 2.100 ns, mean 1.886 ns
  clock hand-off 2, trimmed: setup WNS 0.027 ns, TNS 0.000 ns, hold WNS 0.018 ns
  clock hand-off 2, sized: setup WNS 0.037 ns, TNS 0.000 ns, hold WNS 0.018 ns
  route: 0 nets in pieces after routing

Hold at the fast corner fell from 0.030 to 0.018 ns in the second round's
trim step, which changed nine late-end buffers. The sign-off's worst hold
path is bank 1's write data into way 3. The stage took 73 minutes.

Base revision
-------------

::

  SIGNOFF PASS zojila_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  setup/func/slow_1p08V_125C | 0.037116 ns (at least 0), g_core[3].u_ingress.head_addr[49]$_DFF_P_/Q to g_core[1].u_ingress.g_queue[2].u_gate.u_cell/GATE
  hold/func/fast_1p32V_m40C | 0.01842 ns (at least 0), g_bank[1].u_bank.m_view[87]$_DFF_P_/Q to g_bank[1].u_bank.g_way[3].u_way.u_sram.u_macro/B_DIN[15]
  total | 81.28 mW on the run test=workload, mode func, corner typ_1p20V_25C
  power_mw | 81.279 (at most 85.2)

The worst setup path is now an issue-loop gate enable, not bank 0 way 5's
hit register. Hold is met by 18 ps beyond the base's 40 ps uncertainty,
11 ps less than release 1.1's +0.029 ns. DRC (862 rules), LVS, antennas,
routing, IR drop (0.050% on ``VDD``), electrical (worst SRAM data pin 0.570
ns against 0.595 ns), clocks (port-register skew 0.267 ns, clock-pin slew
107.8 ps at typical), equivalence to synthesis and to the RTL (5915 of 5935
registers proved, the other 20 on 64 random runs as before), the benches,
coverage (100% lines, 98.8% branches) and mutants (93.3%, 95%) passed.

The own checks::

  clock-slew: pass, 39488 pin readings, 0 misses, worst 0.208 ns (slow func clkbuf_5_13_0_g_bank[1].u_bank.u_w2_gate.gated_clk/A)
  slow func clk: 5854 register and 28 SRAM clock pins, insertion 1.547 to 2.100 ns, skew 0.552 ns
    SRAM clock pins 1.681 to 1.955 ns, mean 1.848 ns against the registers' 1.886 ns, offset -0.038 ns
    registers' mean 1.886 ns against the hand-off's 1.864 ns, +0.022 ns
  hold-share: pass, hold buffers 0.73% of standard-cell area, under 10%; utilization 39.8%
  scan-shift: pass, 9 chains of 54 to 732 flops (5908 in all) shift 17877 bits out as sent
  reset-x: pass, 11 control outputs low in reset and known after it, in 433 clk and 81 ring_clk samples

The floorplan check, the stack-crossing count (0 data nets) and the
TopMetal2 check passed, and each bad case was rejected.

ECO revision
------------

The ECO stage ran on this base and the sign-off's extraction::

  eco: before, fast: setup 2.247 ns, hold -0.002 ns, no slew over its limit
  eco: before, slow: setup 0.037 ns, hold 0.093 ns, 347 pins over 0.800 ns (worst 1.092 at ANTENNA_170/A)
  eco: 5 nets in pieces after routing clk_tap_west_middle_clock clk_tap_east_south_clock clk_tap_east_middle_clock clk_tap_east_north_clock clk_root_south_clock
  eco: 0 nets in pieces after routing
  eco: final: added 46 delay cells, 247 buffers, 3 diodes, 0 others; resized 103, moved 76, removed 0; 475 of 57181 base cells touched (0.83%, budget 2287)
  eco: routed, slow: setup 0.039 ns, hold 0.138 ns, no slew over its limit
  eco: routed, fast: setup 2.246 ns, hold 0.045 ns, no slew over its limit
  SIGNOFF PASS zojila_sf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off read setup +0.040 ns, hold +0.045 ns (60 ps uncertainty), a
worst data transition of 0.779 ns against 0.8 ns, 81.37 mW and 0.825% of
cells touched. Frozen tree, SRAMs, pins and grid, DRC, LVS, equivalence to
the frozen RTL and the rest passed, as did every own check (clock slew
0.208 ns, insertion 1.549 to 2.095 ns, skew 0.546 ns, registers' mean
+0.016 ns from the hand-off's, hold buffers 0.81%). The router again left
five trunk nets in pieces, and the ECO's mending routed them.

The ECO stage's own count ends with one fanout miss: ``fanout32905``, a
scan-enable buffer, drives seven cells and two antenna diodes, 9 against
the limit of 8. The sign-off counts no diode as a load and passes it (worst
fanout 8).

Views and hand-off clock
------------------------

``make views`` wrote and read back the 11 views of each revision, and
``check-views-handoff`` held their ``clk`` tree arcs to release 1.1's::

  base: views: slow_1p08V_125C clk min_clock_tree_path 1.393 ns, release 1.1 1.367 ns, +0.026 ns
  base: views: slow_1p08V_125C clk max_clock_tree_path 1.918 ns, release 1.1 1.914 ns, +0.004 ns
  base: views: typ_1p20V_25C clk min_clock_tree_path 0.895 ns, release 1.1 0.864 ns, +0.031 ns
  base: views: typ_1p20V_25C clk max_clock_tree_path 1.256 ns, release 1.1 1.254 ns, +0.002 ns
  base: views: fast_1p32V_m40C clk min_clock_tree_path 0.607 ns, release 1.1 0.592 ns, +0.015 ns
  base: views: fast_1p32V_m40C clk max_clock_tree_path 0.869 ns, release 1.1 0.872 ns, -0.003 ns
  eco: views: slow_1p08V_125C clk min_clock_tree_path 1.395 ns, release 1.1 1.367 ns, +0.028 ns
  eco: views: slow_1p08V_125C clk max_clock_tree_path 1.914 ns, release 1.1 1.914 ns, -0.000 ns
  eco: views: typ_1p20V_25C clk min_clock_tree_path 0.899 ns, release 1.1 0.864 ns, +0.035 ns
  eco: views: typ_1p20V_25C clk max_clock_tree_path 1.248 ns, release 1.1 1.254 ns, -0.006 ns
  eco: views: fast_1p32V_m40C clk min_clock_tree_path 0.611 ns, release 1.1 0.592 ns, +0.019 ns
  eco: views: fast_1p32V_m40C clk max_clock_tree_path 0.861 ns, release 1.1 0.872 ns, -0.011 ns

Every arc is within 0.035 ns of release 1.1's. The ``ring_clk`` arcs, which
the hand-off check does not hold, came 0.630 to 0.710 ns at the slow corner
against release 1.1's 0.606 to 0.665 ns (+0.045 ns at the late end). The
sign-off's registers' mean ``clk`` arrival, from which the port budgets
count, moved from 1.775 to 1.796 ns (slow), 1.147 to 1.147 ns (typical) and
0.786 to 0.774 ns (fast).

Power
-----

By class, from the sign-off's power of each revision, in mW, at the typical
corner with the workload's activity::

  class            release 1.1 (r33)   base (r48)   ECO (r48)
  SRAMs                 40.39             33.81        33.81
  clock network         25.35             14.98        14.96
  sequential            21.36             19.46        19.45
  combinational         13.15             13.03        13.15
  total                100.26             81.28        81.37

The base is 18.9% and the ECO revision 18.8% under release 1.1, and both
meet the goal of 85.2 mW.
The base figure is r40's (81.24 mW) within 0.04 mW.

Not checked, and what remains
-----------------------------

- The hold margin of the base fell from +0.029 ns (release 1.1) to
  +0.018 ns, lost in the second trim round; nothing in the flow holds it
  above zero by more than the uncertainty.
- The repair stage can give either of two layouts from the same commit at
  eight threads (above). This build took r46's.
- DRC density is not checked by the sign-off deck, as in every release.
