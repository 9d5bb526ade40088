r53: the mended RTL laid out and signed off
===========================================

The RTL of commit 3e5173b mends three faults found at the ports: the
fairness reservation now passes round the cores and is dropped when its set
is open but its core cannot issue, and an ``INJ_CTRL`` write at an earlier
arm's flip is a new arm. This run laid the mended RTL out from a clean clone
of that commit with ``make signoff SIGNOFF_ARGS=--record`` at eight threads
(build folder empty, 17:04 to 20:56 UTC). The bench of that commit still had
a mid-traffic reset stimulus that missed its own precondition with the new
schedule, so its bench, coverage, mutants and gate-level checks failed on
the bench alone. Both revisions' sign-offs were therefore run again on the
same databases with the finished testbench, at commits whose RTL and flow
stages are those of 3e5173b apart from the floorplan stage (see below):
9f33b0f, which wrote ``runs/signoff.csv``, and d7213a3, which holds that
record and every pending row.

Function
--------

The three new tests fail on the RTL before the mends and pass after them
(``test=review_cases`` and ``test=ecc``)::

  before: core 2's read unique into set 40 of bank 0 was not looked up within 10000 cycles while cores 0011 kept allocating there
  before: core 2's read shared into open set 48 of bank 1 still waits 402 cycles after the release beat, behind core 1's reservation with SHARE1 at 0
  before: INJ_CTRL written 09 to land at the edge that writes the flip into memory 0: INJ_CTRL reads 08 (status 01), expected 09 until way 2 is written
  after:  core 2's read unique into set 40 of bank 1 beside cores 1011: latency 93, overtaken by 2 lookups
  after:  core 2's read into set 48 of bank 1, reserved by core 1 with SHARE1 at 0: result 7 cycles after the release beat

The first function check on the mended RTL left two mutants of the new
reservation logic alive (97, the reservation never dropped in bank 0, and
98, its set not loaded when taken). Two more tests catch both (commit
068e6f4). The three older survivors stay as the specification lists them.
``make model`` gave 14 of 14 expected results, with two new three-core runs
of the pipeline model: one passes its wait bound of 5 and one, with the
slot-order rule, finds the lock-out.

Layout
------

Synthesis gave 33,776 logic cells by the sign-off's count (buffers and ties
aside). The floorplan stage derived its outline from the synthesized area,
so the smaller netlist gave a core of 2358.7 x 1572.5 um against the 2364.5
x 1576.3 um fixed at RTL freeze, and a die of 3.7767e+06 um2 under the
specification's 3.78e+06. The floorplan stage now keeps the frozen outline
(commit 6796efe); the CI run at that commit gave ``core 2364.5 x 1576.3 um
(52.9%)`` and passed its floorplan check. The layout of this run was not
built again.

Global route ended with no overflow. The detailed router reached 0
violations. The flow's own figures by stage:

=============== ============ ============ ===========
stage           setup WNS    hold WNS     note
=============== ============ ============ ===========
tree (7_cts)    -0.212 ns    -0.381 ns    before repair
repair          +0.107 ns    +0.031 ns
global route    +0.023 ns    -0.027 ns    after repair on its parasitics
final           +0.007 ns    +0.037 ns
=============== ============ ============ ===========

The routed clock came out about 0.05 ns later than in r51 across the whole
tree, and the hand-off trim could not pull the late end back to its limit
of 2.100 ns::

  clock hand-off: as routed, registers from 1.711 to 2.296 ns, mean 1.950 ns
  clock hand-off: late end trimmed by 68 buffers and 5 moves, registers from 1.690 to 2.229 ns, mean 1.944 ns
  clock hand-off: as routed, registers from 1.659 to 2.225 ns, mean 1.938 ns
  clock hand-off: late end trimmed by 0 buffers and 0 moves, registers from 1.659 to 2.225 ns, mean 1.938 ns

The latest registers are again core 2's ingress queue registers below the
issue-loop gates, which the trim may not pass. The specification's clock
targets hold (insertion 1.644 to 2.225 ns against 3.0 ns, skew 0.581 ns
against 0.6 ns), but the registers' mean is 0.075 ns from the hand-off's
1.864 ns, over the 0.05 ns that the own clock latency check allows, and the
hand-off arcs move with it.

Base sign-off
-------------

At commit 9f33b0f on this run's databases::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst g_bank[1].u_bank.g_way[2].u_way.u_sram.u_macro/B_DIN[5] 0.621 ns (at most 0.5952)
  OPEN  goals        4 of 5 items passed   (die_area_um2/min 3.7767e+06, at least 3.78e+06)
  SIGNOFF OPEN zojila_sf (not signed off): 26 passed; open: electrical, goals

A second run at d7213a3 also compared the record, and read ``SIGNOFF OPEN
zojila_sf (not signed off): 27 passed; open: electrical, goals``.

Bench, coverage (100% of lines, 98.8% of branches), mutants (93.3% and 95%,
the three listed survivors), gate-level benches, equivalence to synthesis and
to the RTL, DRC, LVS, antennas, IR drop (0.091%) and power (81.85 mW) pass.
Setup is +0.007 ns at the slow corner and hold +0.037 ns at the fast one.

The three SRAM data pins (bank 1, ways 2 and 1) are driven by the injection
flip's ``sg13g2_xnor2_1`` over long wires. The route stage's repair round
listed B_DIN[5] at 0.62 ns before its ``repair_design`` and left it. Their
limit is the top of the SRAM Liberty's slew index (0.5952 ns), not the pin's
``max_transition`` of 1 ns. The two faults of r51's base (fanout 9 at two
clock leaves, a port net at 1.20047 ns) are gone: the tree stage's count of
spare flops per leaf left no leaf above 8 loads, and the worst port net is
below 1.2 ns.

Own checks of the base: floorplan, scan shift, four-state reset, clock slew
(worst 0.294 ns), hold buffers (0.66%) and TopMetal2 pass beside their bad
cases. Clock latency fails on the registers' mean (+0.075 ns).

ECO revision
------------

The ECO stage touched 445 of 58,766 base cells by its own count (0.747% by
the sign-off's, budget 4%): 226 buffers and 32 delay cells added, 110 cells
resized, 71 moved and 6 antenna diodes. It mended seven clock trunk nets that
the router had left in pieces. It also took the three SRAM data pins under
their limit, since its slew target of 0.8 ns repairs every pin against its
own limit::

  eco: routed, slow: setup 0.027 ns, hold 0.145 ns, no slew over its limit
  eco: routed, fast: setup 2.202 ns, hold 0.049 ns, no slew over its limit

At commit 9f33b0f the ECO sign-off read ``SIGNOFF FAIL zojila_sf_eco: 28
passed; failed: goals``, on the die area alone, for which that commit had no
row. At a43eee4, with the row, it read ``failed: record; open: goals``: its
``runs/signoff.csv`` still held release 1.2's figures (cell area, touched
cells and excepted endpoints differ). Every other check passed: electrical (worst data slew 0.7995 ns against
0.8 ns), setup +0.027 ns, hold +0.028 ns at the fast corner with 60 ps
uncertainty, frozen logic, clock tree, ports, pins, outline and top layers,
and power 81.92 mW. At d7213a3, which holds this run's record and every
pending row::

  SIGNOFF OPEN zojila_sf_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Own checks of the ECO revision: scan shift, four-state reset, clock slew
(0.292 ns), hold buffers (0.71%) and TopMetal2 pass. Clock latency fails on
the registers' mean, +0.070 ns from the hand-off's (insertion 2.211 ns, skew
0.566 ns).

Hand-off views
--------------

The views of both revisions were written, and their ``clk`` tree arcs are all
later than release 1.1's by more than the 0.05 ns that
``make check-views-handoff`` allows::

  base: views: slow_1p08V_125C clk min_clock_tree_path 1.485 ns, release 1.1 1.367 ns, +0.118 ns
  base: views: slow_1p08V_125C clk max_clock_tree_path 2.038 ns, release 1.1 1.914 ns, +0.124 ns
  base: views: typ_1p20V_25C clk min_clock_tree_path 0.951 ns, release 1.1 0.864 ns, +0.087 ns
  base: views: fast_1p32V_m40C clk min_clock_tree_path 0.647 ns, release 1.1 0.592 ns, +0.055 ns
  eco: views: slow_1p08V_125C clk max_clock_tree_path 2.025 ns, release 1.1 1.914 ns, +0.111 ns

Its bad case was rejected as it must be. The cause is the late clock above.
A layout of the mended RTL that drops into release 1.2's place needs the
routed clock back at r51's arrivals, or a trim that may pass the issue-loop
gates' registers.

Before and after
----------------

========================== ================ ================ ================
figure                     release 1.2 base run r53 base     run r53 ECO
========================== ================ ================ ================
setup WNS                  +0.037 ns        +0.007 ns        +0.027 ns
hold WNS (fast)            +0.018 ns        +0.037 ns        +0.028 ns
power (typical, workload)  81.28 mW         81.85 mW         81.92 mW
clk insertion, skew        2.100, 0.552 ns  2.225, 0.581 ns  2.211, 0.566 ns
mean vs hand-off           +0.022 ns        +0.075 ns        +0.070 ns
die area                   3.7949e+06 um2   3.7767e+06 um2   3.7767e+06 um2
sign-off                   SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF OPEN
========================== ================ ================ ================

What was not checked
--------------------

- The layout was built once. The route stage's repeat was not tried.
- The floorplan fix and a fix for the SRAM data pins' slew were not built
  through a layout; the latter is not written.
- The views' ``ring_clk`` arcs are not compared with release 1.1's.
