r40: release build of the routing fixes
=======================================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
clean clone of commit dd26f9d, with an empty build folder. The commit holds
the third power attempt (run r37) with the fixes that followed it: global
routing keeps 25% of Metal2 and 20% of Metal3 back, the route stage sizes up
a leaf buffer with slow registers and splits routed nets over 1.08 ns of
slew, and the ECO's antenna repair opens frozen nets with a guard on clock
nets (runs r38, r39). A first build of the same flow (commit 702a415) was
cut off in detailed routing when the machine restarted, and its build folder
was lost with it.

The base revision is signed off with the power goal met. The ECO revision
failed the sign-off on 11 pins over its 0.8 ns transition limit, and the
hand-off clock moved by about 0.1 ns, so this build is not release 1.2.

Base revision
-------------

Global routing had no overflow, and detailed routing ended its first pass
without a violation. Before the route stage's repair, setup read -0.526 ns
at the issue loop's queue gate enables. The clock corrections padded six
early leaves and clocked four gates later, and the slew split took 12 nets::

  clock edits: registers up to 2.196 ns, leaf nets below 1.616 ns get a buffer
  clock edits: 0 leaf buffers resized, 6 leaf buffers, 4 gate buffers
  slew split: 12 nets split
  route repair 1: 103 cells added, resized or moved, 209 nets rerouted
  final: setup WNS 0.010 ns, TNS 0.000 ns, hold WNS 0.037 ns

Sign-off passed every check::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS zojila_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r33)
     - r37
     - this build
   * - power, typical corner, workload activity
     - 100.26 mW
     - 81.12 mW
     - 81.24 mW
   * - setup, slow corner
     - +0.010 ns
     - -0.003 ns
     - +0.010 ns
   * - hold, fast corner
     - +0.029 ns
     - +0.034 ns
     - +0.037 ns
   * - port-register skew (sign-off ``clocks``)
     - 0.324 ns
     -
     - 0.260 ns
   * - clock insertion and skew (``make check-clock-latency``)
     - 1.524 to 2.098 ns, 0.575 ns
     - 0.557 ns
     - 1.632 to 2.195 ns, 0.563 ns
   * - registers' mean ``clk`` arrival, slow
     - 1.864 ns
     - +0.034 ns
     - 1.906 ns (+0.042 ns)
   * - SRAM clock pins against the registers' mean
     - +0.011 ns
     -
     - -0.049 ns
   * - hold buffers (``make check-hold-share``)
     - 0.69%
     -
     - 0.89%

The worst setup path is bank 0's way 5 hit register, launched from its
capture gate's branch (+0.071 ns on the flow's own parasitics). The own
checks all passed, each beside its bad case: scan shift through the 9
chains, four-state reset, clock slew (worst 0.244 ns at the slow corner),
clock latency, hold-buffer share, TopMetal2 and the floorplan checks.

Power by class
--------------

From the sign-off's power check, typical corner, with the workload's
activity:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (r33), mW
     - this build, mW
   * - macros
     - 40.39
     - 33.81
   * - clock network
     - 25.35
     - 14.91
   * - sequential
     - 21.36
     - 19.45
   * - combinational
     - 13.15
     - 13.06
   * - leakage
     - 0.02
     - 0.02
   * - total
     - 100.26
     - 81.24

The total is 19.0% below release 1.1's. The sign-off counts the enable of
each SRAM port twice (``runs/r36_power_rtl.rst``); with each enable counted
once the saving would be about 14.5%.

ECO revision
------------

The ECO touched 418 of the base's 57,260 cells by its own count (0.72% by the
sign-off's, against 4%):
32 delay cells and 228 buffers added, 90 cells resized, 63 moved, and 5
antenna diodes. It found three clock tap nets left in pieces by its
detailed router and routed them again. Its own figures after routing::

  eco: routed, slow: setup 0.029 ns, hold 0.138 ns, 11 pins over 0.800 ns (worst 1.219 at ANTENNA_177/A)
  eco: routed, fast: setup 2.241 ns, hold 0.043 ns, no slew over its limit

Sign-off failed on transition only::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 11 pins over; worst ANTENNA_177/A 1.219 ns (at most 0.8), g_bank[0].u_bank.g_way[0].u_way.u_capture_gate.u_cell/GATE 1.219 ns (at most 0.8)
  PASS  slack        39 of 39 items passed
  PASS  frozen       8 of 8 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF FAIL zojila_sf_eco (not signed off): 29 passed; failed: electrical

Ten of the 11 pins lie on one net, the enable of ways 0 to 2's capture gates
in bank 0 with its antenna diodes, which the ECO's ``repair_design`` gave a
``sg13g2_buf_1`` (``fanout33166``) for its fanout. That cell drives the net
over about 400 um, from y 1030 to 1416 um, at 1.219 ns once routed. The base
drove it with a ``sg13g2_buf_4``. The eleventh pin, ``place21355/A``, is a
2-pin net at 0.906 ns that the repair had judged on estimated wires. The
base's route stage leaves ``sg13g2_buf_1`` out for the same reason (run
r25), and the ECO stage now does too and splits routed nets over 0.72 ns
(commit 75bf456, run r42). Power reads 81.29 mW, setup +0.029 ns and hold
+0.043 ns.

The hand-off clock
------------------

The registers' mean arrival stays within 0.05 ns of release 1.1's
(+0.042 ns), but the whole window moved later: the earliest register by
0.108 ns and the latest by 0.097 ns on the clock latency check. The route
stage's clock corrections read the latest register at 2.196 ns and padded
every leaf below 1.616 ns. This build's commit has no check on the Liberty arcs. The check that
followed it (commit 28c9918) was run on models written from this build's
final database by the view scripts in a folder of their own::

  views: slow_1p08V_125C clk tree 1.473 to 2.009 ns
  views: typ_1p20V_25C clk tree 0.948 to 1.306 ns
  views: fast_1p32V_m40C clk tree 0.644 to 0.912 ns
  FAIL views: slow_1p08V_125C clk min_clock_tree_path moved +0.106 ns from release 1.1, over 0.050 ns
  FAIL views: slow_1p08V_125C clk max_clock_tree_path moved +0.095 ns from release 1.1, over 0.050 ns
  FAIL views: typ_1p20V_25C clk min_clock_tree_path moved +0.084 ns from release 1.1, over 0.050 ns
  FAIL views: typ_1p20V_25C clk max_clock_tree_path moved +0.052 ns from release 1.1, over 0.050 ns
  FAIL views: fast_1p32V_m40C clk min_clock_tree_path moved +0.052 ns from release 1.1, over 0.050 ns

Only the fast corner's latest arc (+0.040 ns) is within 0.05 ns, so the base
of this build would not drop into the chip in place of release 1.1 (PW-4).
Run r41 tried a tree that brings the late end back.
