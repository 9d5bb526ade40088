r18: first full sign-off
========================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on run r17's layout (RTL
55ccf17, flow scripts as in commit 3d0001d): the ``signoff`` command in full, both
modes, slow, typical and fast corners, then every own check beside its bad
case. The command took about 37 minutes, 29 of them in DRC.

Verdict::

  SIGNOFF FAIL zojila_sf (not signed off): 26 passed; failed: slack, clocks,
  electrical; not applicable: frozen, rebuilt, levels, faults, record

With the three misses listed in ``signoff/pending`` the verdict becomes
SIGNOFF OPEN. The record check had no earlier figures to compare; the run
wrote ``runs/signoff.csv``.

Passed
------

lock, design, bench (12 runs), coverage (lines 100%, branches 98.8%),
mutants (28 of 30, 18 of 20 control), gatesim (24 runs on the synthesized
and final netlists), size (34,138 cells, buffers and ties aside), equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power
(110.2 mW on ``test=workload`` at typical), ir (0.127% on VDD, 0.128% on VSS,
fed from the TopMetal1 pins), drc (862 KLayout rules, clean; density not
checked, SRAMs as black boxes), lvs (168,230 instances, 59,290 nets, 444
ports, no open or short), corners, parasitics, sdc, constrained, exceptions
and goals (1.9277 lookups per cycle, 6 cycles idle latency).

Missed
------

========================== ============================== ===============
item                       figure                         limit
========================== ============================== ===============
setup, func, slow          -4.648 ns, 932 endpoints       0
hold, func, slow and fast  -1.588 ns and -1.176 ns        0
output hold, func, fast    -0.156 ns, 135 of 232 ports    0
recovery, shift, slow      -0.195 ns, 5 endpoints         0
port-register skew, clk    1.671 ns (slow), 1.027 (fast)  0.5 ns
clock-pin slew, typical    724 ps, 48 pins                150 ps
data slew, slow            3.411 ns, 309 pins             1.2 ns
capacitance                539 fF, 32 pins                300 fF
========================== ============================== ===============

Own checks
----------

======================== ======================================================
check                    result
======================== ======================================================
floorplan                pass: 52.9% at first placement, 1.500:1, bands, keep-outs, pins, nine chains, layers
scan shift               pass: nine chains of 54 to 732 flops (5,908), 17,877 bits out as sent
four-state reset         pass: 11 control outputs low in reset and known after it
clock slew               FAIL: 110 of 46,312 readings over 0.5 ns, worst 1.364 ns
clock latency            FAIL: clk up to 5.266 ns, skew 2.661 ns; ring_clk 1.250 ns
hold-buffer share        pass: 0.59% of standard-cell area
TopMetal2                pass: no shape on TopMetal2 or TopVia2
======================== ======================================================

Every bad case was rejected, each for the reason that its target names.

Cause and next step
-------------------

All misses come from the routed wires, as run r17 explains: nets and clock
branches that cross a macro row detour through the row gaps, and no repair
ran on routed parasitics. The next pass keeps each gated group on one side
of a row, routes the clock on upper layers with a non-default rule, repairs
at global route (24 s in a trial) and adds a repair stage on the extracted
layout.
