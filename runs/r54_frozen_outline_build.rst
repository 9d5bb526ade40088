r54: the current RTL on the frozen outline
==========================================

Run r53 left the base open on three SRAM data pins and on the die area, and
its clock 0.075 ns late against the hand-off. This run builds the current RTL
again with three flow changes: the floorplan keeps the outline of RTL freeze,
the route stage's slew split judges each macro input pin against the SRAM's
own limit, and the hand-off trim delays the clock of a register that is
clocked early and short of setup.

How it ran
----------

A clean clone of commit 5e3ed49 ran ``make signoff SIGNOFF_ARGS=--record``
at eight threads from an empty build folder (23:02 UTC). Synthesis to global
routing ran once. The route stage then stopped twice in the hand-off trim,
and each fault was mended and the stage run again in the same build folder,
where the stage stamps left every earlier database as it was:

============ ========= ======= =============================================
route stage  commit    threads result
============ ========= ======= =============================================
first        5e3ed49   8       stopped in round 1: a path from an input port
                               has no start cell (``TypeError`` in
                               ``sta_to_db_inst``)
second       2e857e2   8       stopped in round 2 (``invalid command name
                               "NULL"``)
third        60b8688   14      completed; the round 2 trim stopped on the
                               same fault, was reported, and the stage went on
============ ========= ======= =============================================

The third run's repair round reproduced the first two exactly (``route repair
1, before: setup WNS -0.499 ns, TNS -6.039 ns``, 61 cells changed). Its
``make signoff`` continued at 60b8688 with ``THREADS=14`` through the base's
sign-off and own checks, the ECO, the ECO's sign-off and the views. The ECO
stage itself (``make eco-gds``) ran at six threads beside the base's sign-off,
once that had written the parasitics that the ECO reads.

The round 2 fault was a name clash: the first capture pad of round 2 took
the name ``clk_capture_pad_0`` of round 1's, ``dbInst_create`` returned
``NULL``, and the trim stopped before its late-end pass. Commit 5443a20 mends
it. Commit 60b8688 had taken the fault for a path end without a database
instance; its guard stays, but that was not the cause. No layout was built
with commit 5443a20.

Layout
------

The floorplan stage gave ``core 2364.5 x 1576.3 um (52.9%)`` and a die of
3.7949e+06 um2. Global routing left one overflow (one gcell on the
horizontal layers at 691 x 1037 um), which the detailed router cleared.

=============== ============ ============ ===================================
stage           setup WNS    hold WNS     note
=============== ============ ============ ===================================
tree (7_cts)    -0.502 ns    -0.304 ns    before repair
repair          +0.056 ns    +0.042 ns
global route    -0.212 ns    +0.050 ns    core 3's queue 2 gate enable
route, repair   -0.499 ns    +0.039 ns    before the repair round
final           -0.031 ns    +0.031 ns    flow's extraction
sign-off        +0.018 ns    +0.031 ns    slow setup, fast hold
=============== ============ ============ ===================================

After the repair round's sizing, the worst path ran from the L2 lane's
``l2_res1_ready`` input into ``g_bank[1].u_bank.u_result.shared_used[2]``,
whose clock came 0.32 ns before the registers' mean, from which the input's
3.75 ns budget counts. Sizing alone left it at -0.222 ns. The first trim
round put 14 ``sg13g2_buf_2`` ahead of the clock pins of 12 such registers::

  clock hand-off: as routed, registers from 1.601 to 2.146 ns, mean 1.910 ns
  clock hand-off: 1 buffers ahead of g_bank\[1\].u_bank.u_result.shared_used\[2\]$_DFFE_PN0P_ at -0.226 ns, launch slack 1.386 ns, hold 0.222 ns, arrival 1.852 ns
  clock hand-off: late end trimmed by 26 buffers and 0 moves, registers from 1.529 to 2.133 ns, mean 1.903 ns
  clock hand-off 1, sized: setup WNS -0.063 ns, TNS -0.104 ns, hold WNS 0.033 ns
  clock hand-off: as routed, registers from 1.518 to 2.169 ns, mean 1.901 ns
  clock hand-off 2: trim stopped: invalid command name "NULL"

The sign-off's extraction read the same path at +0.018 ns.

The slew split took five nets, and every SRAM data pin came under its
table's top: the worst is ``g_bank[1].u_bank.g_way[1].u_way.u_sram.u_macro/B_DIN[2]``
at 0.5539 ns against 0.5952 ns (0.6045 ns in r53).

Base sign-off
-------------

::

  SIGNOFF PASS zojila_sf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clone outside the project's
checkout, and ``record`` wrote ``runs/signoff.csv``. Bench, coverage (100% of
lines, 98.8% of branches), mutants (93.3% and 95%), gate-level benches,
equivalence to synthesis and to the RTL, DRC, LVS, antennas, IR drop (0.154%)
and power (81.69 mW) pass. Setup is +0.018 ns at the slow corner and hold
+0.031 ns at the fast one.

Own checks: floorplan and crossings, scan shift (9 chains, 5,909 flops),
four-state reset, clock slew (worst 0.251 ns), hold buffers (0.90%) and
TopMetal2 pass beside their bad cases. The clock latency check fails on skew
alone::

  registers' mean 1.901 ns against the hand-off's 1.864 ns, +0.037 ns
  FAIL slow func clk: skew 0.652 ns from g_bank[1].u_bank.u_victim.pointer[4]$_SDFF_PN0_/CLK to g_bank[1].u_bank.g_way[4].u_way.captured_word[7]$_DFF_P_/CLK, over 0.6 ns

Those are the round 2 arrivals before its trim, which the clash stopped. The
late end that round 1 left at 2.133 ns moved to 2.169 ns when its changes
were routed, as in r49 and r51, and round 2 exists to take it back.

ECO revision
------------

The ECO stage touched 419 of 58,637 base cells by its own count (0.708% by
the sign-off's, budget 4%): 240 buffers and 35 delay cells added, 85 cells
resized, 55 moved and 4 antenna diodes. It mended seven clock trunk nets that
the router had left in pieces::

  eco: routed, slow: setup 0.042 ns, hold 0.087 ns, no slew over its limit
  eco: routed, fast: setup 2.170 ns, hold 0.050 ns, no slew over its limit
  SIGNOFF PASS zojila_sf_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup is +0.042 ns, hold +0.021 ns at the fast corner with 60 ps of
uncertainty, and the worst data slew 0.798 ns against 0.8 ns. Frozen logic,
clock tree, ports, pins, outline and top layers pass, and power is 81.78 mW.
Own checks: scan shift, four-state reset, clock slew (0.250 ns), hold buffers
(0.96%), TopMetal2 and the frozen SRAMs and grid pass. Clock latency fails on
skew as in the base (0.654 ns), with the registers' mean +0.033 ns.

Hand-off views
--------------

The views of both revisions were written. Every ``clk`` arc lies within
0.013 ns of release 1.1's except the slow corner's latest, which follows the
untrimmed late end::

  base: views: slow_1p08V_125C clk min_clock_tree_path 1.365 ns, release 1.1 1.367 ns, -0.002 ns
  base: FAIL views: slow_1p08V_125C clk max_clock_tree_path moved +0.071 ns from release 1.1, over 0.050 ns
  base: views: fast_1p32V_m40C clk max_clock_tree_path 0.866 ns, release 1.1 0.872 ns, -0.006 ns
  eco: FAIL views: slow_1p08V_125C clk max_clock_tree_path moved +0.067 ns from release 1.1, over 0.050 ns

The bad case was rejected as it must be. The trimmed late end of 2.10 ns
stands for 1.914 ns in this arc, so the second round's trim would be
expected to close it.

Before and after
----------------

========================== ================ ================ ================
figure                     run r53 base     run r54 base     run r54 ECO
========================== ================ ================ ================
die area                   3.7767e+06 um2   3.7949e+06 um2   3.7949e+06 um2
worst SRAM data pin slew   0.621 ns         0.554 ns         under 0.5952 ns
setup WNS                  +0.007 ns        +0.018 ns        +0.042 ns
hold WNS (fast)            +0.037 ns        +0.031 ns        +0.021 ns
power (typical, workload)  81.85 mW         81.69 mW         81.78 mW
clk insertion, skew        2.225, 0.581 ns  2.169, 0.652 ns  2.165, 0.654 ns
mean vs hand-off           +0.075 ns        +0.037 ns        +0.033 ns
slow clk arcs vs 1.1       +0.118, +0.124   -0.002, +0.071   -0.009, +0.067
sign-off                   SIGNOFF OPEN     SIGNOFF PASS     SIGNOFF PASS
========================== ================ ================ ================

The ECO's report names only its worst slow pin, a port buffer's input at
0.798 ns, and no SRAM pin is over its 0.5952 ns.

What was not checked
--------------------

- No build ran with commit 5443a20, so the second trim round has not been
  seen to work, and the late end and skew that it would give are unknown.
- The route stage ran at 14 threads and the ECO at 6, not at the Makefile's
  eight, so a build at eight threads can give another routed database.
- The views' ``ring_clk`` arcs are not compared with release 1.1's.
