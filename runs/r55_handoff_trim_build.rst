r55: the hand-off trim's second round on the frozen outline
===========================================================

Run r54 signed off both revisions of the current RTL, but its registers'
``clk`` skew came to 0.652 ns and the views' slow latest ``clk`` arc to
+0.071 ns from release 1.1's, because the route stage's second trim round
stopped on a buffer name clash. This run builds the same RTL with the clash
mended and with one more late-end step in the trim.

Cause and fix
-------------

The name clash is mended in commit 5443a20: a capture pad takes the next
free name. A trial of the trim alone on r54's routed database showed that
round 2 would still have stopped short. The latest registers were bank 1's
way 4 and way 5 read capture registers, whose tree buffers were already all
``sg13g2_buf_16``. Above them, below each way's capture gate, stood a
0.15 ns padding buffer (``clk_pad_7``, ``clk_pad_6``) that the tree stage
had put in for a branch that was early on placement estimates::

  2.169 g_bank\[1\].u_bank.g_way\[4\].u_way.captured_word\[7\]$_DFF_P_  <- clkbuf_3_0_0_...:sg13g2_buf_16 clkbuf_0_...:sg13g2_buf_16 clk_pad_7:sg13g2_buf_2 g_bank\[1\].u_bank.g_way\[4\].u_way.u_capture_gate.u_cell:sg13g2_slgcp_1

The trim's walk stopped at the pad, and none of its steps reached these
registers. Commit 2899a60 adds one: where a late register's buffers are at
full size, a padding buffer below its gate goes if every register below it
keeps 0.1 ns of setup and 0.03 ns of launch hold beyond the pad's delay and
stays after the earliest register. On r54's database the trial took the late
end from 2.169 to 2.090 ns, with setup at +0.027 ns and hold at +0.031 ns.
That trial was not routed.

How it ran
----------

Two builds ran side by side, each ``make signoff SIGNOFF_ARGS=--record`` in a
clean clone with an empty build folder:

- Build A, at the Makefile's eight threads, began at commit be12ab0 (05:26
  UTC). During global routing (05:39 UTC) its clone was moved to commit
  2899a60, which changes only ``flow/clock_handoff.tcl``, an input of the
  route stage alone. Every stage then ran once, and ``make signoff`` ended
  with exit 0 at 09:11 UTC.
- Build B, at commit 492585e (2899a60 and a document change) with
  ``THREADS=6``, began at 05:58 UTC and ran every stage once.

The route stage's trim reported no fault in either build. The two builds gave
the same database at every stage:

=================== ========== ==========
file                build A    build B
=================== ========== ==========
``2_floorplan.odb`` b2f177b5   b2f177b5
``5_gpl.odb``       fae0b7ab   fae0b7ab
``7_cts.odb``       3950f941   3950f941
``8_repair.odb``    00d3a3fb   00d3a3fb
``9_grt.odb``       ce16ade7   ce16ade7
``10_route.odb``    490d512f   490d512f
``final.v``         d035032a   d035032a
=================== ========== ==========

(The first eight hex digits of each MD5.) The synthesized netlists differ
only in the clone's path in their ``src`` attributes, and the GDS files only
in their 321 date records. The figures below are build A's, and ``runs/signoff.csv``
was written by it.

Layout
------

Up to the route stage's repair round the figures match r54's exactly: the
same outline (die 3.7949e+06 um2), one global-route overflow on Metal4
cleared by the detailed router, ``grt: setup WNS -0.212 ns`` and ``route
repair 1, before: setup WNS -0.499 ns, TNS -6.039 ns`` with 61 cells
changed. The hand-off trim then ran both rounds::

  clock hand-off: as routed, registers from 1.601 to 2.146 ns, mean 1.910 ns
  clock hand-off: clk_pad_7 removed (0.151 ns) above late registers
  clock hand-off: late end trimmed by 26 buffers and 1 moves, registers from 1.529 to 2.097 ns, mean 1.903 ns
  clock hand-off 1, sized: setup WNS -0.063 ns, TNS -0.104 ns, hold WNS 0.033 ns
  clock hand-off: as routed, registers from 1.518 to 2.123 ns, mean 1.901 ns
  clock hand-off: 1 buffers ahead of g_bank\[1\].u_bank.u_result.shared_used\[2\]$_DFFE_PN0P_ at -0.050 ns, launch slack 1.280 ns, hold 0.253 ns, arrival 1.975 ns
  clock hand-off: late end trimmed by 6 buffers and 0 moves, registers from 1.518 to 2.090 ns, mean 1.899 ns
  clock hand-off 2, sized: setup WNS 0.031 ns, TNS 0.000 ns, hold WNS 0.029 ns
  clock hand-off 2, hold repaired: setup WNS 0.031 ns, TNS 0.000 ns, hold WNS 0.030 ns

Round 1 put 14 capture pads ahead of 12 registers, as in r54, and round 2 one
more. Way 5's pad stayed, because its tree buffers and the east band's leaf
above its gate still had a size to go, and round 2 took its registers under
the limit with them.

=============== ============ ============ ===================================
stage           setup WNS    hold WNS     note
=============== ============ ============ ===================================
global route    -0.212 ns    +0.050 ns    core 3's queue 2 gate enable
route, repair   -0.499 ns    +0.039 ns    before the repair round
trim round 2    +0.031 ns    +0.030 ns    after sizing and hold repair
final           +0.032 ns    +0.031 ns    flow's extraction
sign-off        +0.032 ns    +0.031 ns    slow setup, fast hold
=============== ============ ============ ===================================

The worst setup path runs from core 0's head address into core 3's queue 2
clock gate enable, the issue loop. The worst SRAM data pin is
``g_bank[1].u_bank.g_way[1].u_way.u_sram.u_macro/B_DIN[2]`` at 0.5539 ns
against 0.5952 ns, as in r54.

Sign-off
--------

::

  SIGNOFF PASS zojila_sf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS zojila_sf_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clone outside the project's
checkout, and ``record`` wrote ``runs/signoff.csv``. Base: setup +0.032 ns at
the slow corner, hold +0.031 ns at the fast one, 81.75 mW, IR drop 0.154%,
33,776 logic cells and 58,637 placed. The ECO stage touched 427 of 58,637
base cells by its own count (0.716% by the sign-off's, budget 4%): 237
buffers, 35 delay cells and 7 antenna diodes added, 90 cells resized and 58
moved. It mended seven clock trunk nets that the router had left in pieces.
ECO: setup +0.063 ns, hold +0.020 ns with 60 ps of uncertainty, worst data
slew 0.798 ns against 0.8 ns, 81.84 mW.

Every own check passes beside its bad case, in both revisions::

  clock-latency: pass, slow corner, func mode: clk up to 2.096 ns with skew 0.578 ns, ring_clk up to 0.989 ns with skew 0.071 ns
      registers' mean 1.900 ns against the hand-off's 1.864 ns, +0.036 ns
  eco: clock-latency: pass, slow corner, func mode: clk up to 2.105 ns with skew 0.594 ns, ring_clk up to 0.989 ns with skew 0.071 ns
      registers' mean 1.895 ns against the hand-off's 1.864 ns, +0.031 ns

The views of both revisions were written, and every ``clk`` arc lies within
0.011 ns of release 1.1's::

  base: views: slow_1p08V_125C clk max_clock_tree_path 1.915 ns, release 1.1 1.914 ns, +0.001 ns
  eco: views: slow_1p08V_125C clk max_clock_tree_path 1.924 ns, release 1.1 1.914 ns, +0.010 ns
  eco: views: fast_1p32V_m40C clk min_clock_tree_path 0.581 ns, release 1.1 0.592 ns, -0.011 ns

Both pending rows (``check-clock-latency``, ``check-views-handoff``) are
removed, since nothing fails under them.

Before and after
----------------

========================== ================ ================ ================
figure                     run r54 base     run r55 base     run r55 ECO
========================== ================ ================ ================
setup WNS                  +0.018 ns        +0.032 ns        +0.063 ns
hold WNS (fast)            +0.031 ns        +0.031 ns        +0.020 ns
clk insertion, skew        2.169, 0.652 ns  2.096, 0.578 ns  2.105, 0.594 ns
mean vs hand-off           +0.037 ns        +0.036 ns        +0.031 ns
slow clk arcs vs 1.1       -0.002, +0.071   -0.002, +0.001   -0.008, +0.010
power (typical, workload)  81.69 mW         81.75 mW         81.84 mW
cells touched by the ECO   0.708%                            0.716%
own checks                 clock latency    pass             pass
                           misses
========================== ================ ================ ================

What was not checked
--------------------

- The ECO's skew of 0.594 ns leaves 6 ps to the 0.6 ns limit. The ECO's
  sizing and mended trunk nets moved the late end from 2.096 to 2.105 ns.
- Build A's clone changed commit once, during global routing, so build A
  alone is not a build of one commit from its first stage. Build B is, at
  six threads rather than the Makefile's eight.
- The views' ``ring_clk`` arcs are not compared with release 1.1's.
