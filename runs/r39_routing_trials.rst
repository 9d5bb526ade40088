r39: routing trials after run r37
=================================

Run r37, the release build of the third power attempt, met the power goal
but its base missed the sign-off on four checks, each at or near bank 0's
pin channel 2, and its ECO stopped (run r38 for the ECO). These trials
started from r37's tree, whose stages up to the tree and its repair every
later build reproduced bit for bit (``8_repair.odb`` of trial t12 and of the
release builds below compare equal), and went through global routing and,
where named, detailed routing. Trials ran at six or seven threads beside
other runs; figures are the flow's own unless the sign-off is named.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change from r37
     - result
   * - t13
     - global route with 25% of Metal2 and Metal3 kept back (t12's), route stage as r37
     - stopped after ten minutes of detailed routing, since t14 holds it
   * - t14
     - t12's global route (overflow 3); the route stage sizes up a leaf
       buffer whose registers read over 0.21 ns of clock slew at the slow
       corner (commit 3bbfa12)
     - routed in 67 minutes; 5 Metal5 shorts on one net; final setup
       +0.003 ns, hold +0.041 ns; no leaf needed the new sizing
   * - t15
     - t14's routed database: the nets named in the router's violations
       lose their wires, get a new incremental global route and are routed
       again, two rounds
     - 5, then 1, then 2 violations, all on the same net; not adopted
   * - t16
     - t15 with the Metal4 capacity over every SRAM set to zero for the
       incremental global route
     - the same net's short after the first round; stopped in the second;
       not adopted
   * - t17
     - global route with 25% of Metal2 and 20% of Metal3 kept back
     - first global route without overflow; after the repairs 2 gcell edges
       one track over; setup -0.167 ns, hold +0.050 ns (commit 1033ae6)
   * - t19
     - t17 with the tree's leaf buffers sized to 0.10 ns of output slew
       instead of 0.12 ns
     - 253 sg13g2_buf_8 leaves instead of 112, and the same tree: the
       latency trim ended at a registers' mean of 2.001 ns against 2.000 ns

The short of t14
----------------

All five violations of t14's last detailed route were one net against a VSS
strap of bank 0's macro grid::

  violation type: Short
      srcs: net:_01327_ net:VSS
      bbox = (489.2800, 683.4000) - (489.4800, 685.4000) on Layer Metal5

The net runs from ``_68721_/Y`` inside pin channel 2 (275.0, 641.0 um) to
``place21279/A`` in the logic region (729.6, 837.5 um). Its global route
climbed on Metal4 at x 583 to 590 um from the channel past way 4's pin edge
(y 680.40 um) into the gcell row 684.0 to 691.2 um, and ran east on Metal5
there. The global router's congestion report names the climb::

  violation type: Vertical congestion
      srcs: net:_01327_
      comment: capacity:0 usage:1 overflow:1
      bbox = (583.2000, 676.8000) - (590.4000, 684.0000)

Over the SRAM no vertical layer is free, so the detailed router reached the
Metal5 track above the strap (y 685.86 um) from the edge track (y 680.40 um)
by a jog across the strap. r37's three shorts lay over the same stack, one of
them in the same row (y 684.40 um). Routing the net again (t15, t16) kept the
jog. With 20% of Metal3 kept back (t17) the first global route had no
overflow at all and no vertical overflow remained.

The slew of t14
---------------

The sign-off's ``slack``, ``clocks`` and ``electrical`` checks were run on
t14's final database (``signoff run ... --only slack,clocks,electrical``)::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst _44660_/B1 1.307 ns (at most 1.2), _44659_/Y 1.306 ns (at most 1.2)
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=7.5 setup_slack_ns=0.00311 hold_slack_ns=0.041412

``_44659_`` is a ``sg13g2_nand3_1``, which has no larger size, in bank 1's pin
channel 2 (1919.5, 642.6 um); it drives one load 281 um away, west of the
stack. The route stage's report before its repair already had the pin at
1.31 ns, and its ``repair_design`` left it: read again on t14's final
database with the sign-off-scaled extraction, ``repair_design -slew_margin
10`` buffered other nets and left this one and ``_63510_/Y`` (1.21 ns) over
the limit. It judges a new buffer on estimated wires (EST-0027 in its log).
The route stage now splits each signal net whose pins read over 1.08 ns on
the extracted wires with a ``sg13g2_buf_4`` halfway between driver and
loads (commit 702a415). On t14's final database that code split four nets,
both misses among them, and kept one port net; the split was not routed
there.

Release builds started and stopped
----------------------------------

Two release builds were started in clean clones and stopped, once a trial
showed that their result could not sign off:

- commit 7f35a02 (t14's flow): stopped in its route stage after its first
  detailed route, whose figures before the repair equal t14's (setup
  -0.651 ns, TNS -3.174 ns, hold +0.014 ns), so it would have kept t14's
  short and slew misses;
- commit 1033ae6 (t17's global route): stopped after placement, for the slew
  split of commit 702a415.

The hand-off clock
------------------

The registers' ``clk`` arrivals at the slow corner, read on each build's
global-route database with parasitics estimated from placement (a probe,
not a check), in ns:

.. list-table::
   :header-rows: 1

   * - build
     - earliest
     - 3rd percentile
     - mean
     - 97th percentile
     - latest
   * - release 1.1 (r33)
     - 1.548
     - 1.742
     - 1.950
     - 2.070
     - 2.088
   * - attempt 2 (r35)
     - 1.576
     - 1.744
     - 1.957
     - 2.078
     - 2.122
   * - attempt 3 (t17)
     - 1.587
     - 1.767
     - 1.991
     - 2.141
     - 2.217

The latency trim places the tree relative to its earliest register, 1.612 ns
at the tree stage in t17 and t19 alike, which is a register on a tap's first
leaf. Faster leaves alone (t19) gave the same trim. The late end has moved
most: 0.13 ns at the latest register and 0.07 ns at the 97th percentile
against release 1.1. The route stage's clock corrections then lift early
leaves to 0.58 ns below the latest register, which ties the earliest
Liberty arc to the latest. Bringing the arcs back (PW-4) needs the late
gated branches earlier; that was not tried.
