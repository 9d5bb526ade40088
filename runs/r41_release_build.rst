r41: tree trials t21 to t23 and the release build of the hand-off clock
=======================================================================

Release build r40 met the power goal, but the Liberty ``clk`` arcs of its
base still lay outside 0.05 ns of release 1.1's (PW-4; figures in
``runs/r40_release_build.rst``). These trials read why, at the tree stage,
on r40's own placement (its ``6_dpl.odb``, copied), at seven threads beside
the release builds. Arrivals are the registers' ``clk`` pins at the slow
corner with the late derate, on the placement estimate, read by a probe
outside the flow.

The late end
------------

At r40's tree stage the latest registers were all bank 0's ``w1_view``,
about 190 registers behind one ``sg13g2_slgcp_1``, four buffer levels below
their gate, and the gate itself hangs on a cluster buffer of a tap::

  LATE 2.228 g_bank\[0\].u_bank.w1_view\[26\]$_DFF_P_
    <- clkbuf_5_31__f_g_bank\[0\].u_bank.u_w1_gate.gated_clk(buf_4,5,2.221)
    <- clkbuf_4_15_0_g_bank\[0\].u_bank.u_w1_gate.gated_clk(buf_16,3,2.051)
    <- clkbuf_2_3_0_g_bank\[0\].u_bank.u_w1_gate.gated_clk(buf_16,8,1.908)
    <- clkbuf_0_g_bank\[0\].u_bank.u_w1_gate.gated_clk(buf_16,9,1.684)
    <- g_bank\[0\].u_bank.u_w1_gate.u_cell(slgcp_1,2,1.473)
    <- clkbuf_leaf_1_clk_tap_east_middle_clock(buf_8,5,1.206)
    <- clk_tap_east_middle(buf_16,9,0.894)

(cell, size, pins on its output net, arrival at its output in ns). The
latency trim moves a branch up the tree only below a tap, and for these
registers no such move existed. The earliest register (1.612 ns) is one that
the padding reached with four buffers, its limit, so both ends of the
window are set by the tree's structure rather than by the trim's target.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - registers at the tree stage (ns): earliest, mean, 97th percentile, latest
   * - r40
     - none
     - 1.612, 2.000, 2.149, 2.228
   * - t21
     - every buffer smaller than ``sg13g2_buf_16`` above a register in the
       latest tenth made ``sg13g2_buf_16`` before the padding (118 cells),
       and three padding passes instead of four
     - 1.522, 1.956, 2.114, 2.199; the latest is now bank 0's ``m_view``
       behind its own gate, built alike
   * - t22
     - the same sizing after the trim, for registers beyond its window
       (164 cells), three padding passes
     - 1.512, 1.969, 2.143, 2.196: the cluster buffer ahead of the gate
       kept its arrival (1.204 ns as ``sg13g2_buf_16``), since its delay is
       the wire to the gate, and a larger leaf loads the level above it
   * - t23
     - no sizing; the trim may move a branch from below a tap up to the
       trunk net that feeds the tap; three padding passes
     - 1.528, 1.964, 2.134, 2.177

With t23 the registers at global route read 1.504 to 2.160 ns (mean 1.954,
97th percentile 2.116), against 1.587 to 2.217 ns (mean 1.991) in r40's flow
and 1.548 to 2.088 ns in release 1.1, with setup at -0.045 ns instead of
-0.167 ns and no overflow. The trim's moves to the trunk nets load them, so
the taps now arrive from 0.813 to 1.138 ns instead of 0.794 to 1.042 ns.
t23 was committed (28563b6) and built as r41 without a routed trial, since
a routed trial and a release build after it would not both have ended in
this session.

Release build r41
-----------------

One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
clean clone of commit 28563b6, beside r40. Its repair stage did not equal
t23's, which ran at seven threads (``8_repair.odb`` differs; setup at global
route -0.116 ns). Routed, the clock corrections read::

  clock edits: registers up to 2.089 ns, leaf nets below 1.509 ns get a buffer
  clock edits: 0 leaf buffers resized, 4 leaf buffers, 2 gate buffers
  final: setup WNS -0.324 ns, TNS -0.340 ns, hold WNS 0.030 ns

The base did not sign off::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_bank.g_way[2].u_way.u_sram.u_macro/B_DIN[7] 0.6093 ns (at most 0.5952)
  FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.32333 ns (at least 0), g_bank[0].u_bank.g_way[5].u_way.captured_word[23]$_DFF_P_/Q to g_bank[0].u_bank.g_way[5].u_way.hit$_DFF_P_/D; 2 of 12623 endpoints miss, by 0.3337 ns in all
  SIGNOFF FAIL zojila_sf (not signed off): 27 passed; failed: slack, electrical

Power read 81.07 mW, and the clock checks passed: insertion 1.585 to
2.089 ns, skew 0.504 ns, registers' mean 1.823 ns (-0.041 ns from release
1.1's), SRAMs 0.065 ns before the mean, hold buffers 0.89%.

The setup miss is the path class that binds in r40 too (bank 0's way 5
compare into its hit register), but not through the clock: the launch came
0.13 ns earlier than in r40 (1.957 against 2.089 ns) and the capture
0.03 ns later (1.520 against 1.489 ns). Its data path took 6.83 ns against
6.28 ns in r40, through a ``sg13g2_buf_2`` fanout buffer of the route
stage's ``repair_design`` that drives 0.196 pF at 0.514 ns of slew and a
``sg13g2_nor2b_2`` that drives 0.089 pF at 0.581 ns. The route stage's one
sizing round left both. The SRAM data pin is 14 ps over its own limit.

The Liberty ``clk`` arcs were written from r41's final database by the
view scripts in a folder of their own (the build was stopped in its ECO,
below) and judged by the new hand-off check::

  views: slow_1p08V_125C clk min_clock_tree_path 1.428 ns, release 1.1 1.367 ns, +0.061 ns
  views: slow_1p08V_125C clk max_clock_tree_path 1.908 ns, release 1.1 1.914 ns, -0.006 ns
  views: typ_1p20V_25C clk min_clock_tree_path 0.908 ns, release 1.1 0.864 ns, +0.044 ns
  views: typ_1p20V_25C clk max_clock_tree_path 1.200 ns, release 1.1 1.254 ns, -0.054 ns
  views: fast_1p32V_m40C clk min_clock_tree_path 0.625 ns, release 1.1 0.592 ns, +0.033 ns
  views: fast_1p32V_m40C clk max_clock_tree_path 0.820 ns, release 1.1 0.872 ns, -0.052 ns
  FAIL views: slow_1p08V_125C clk min_clock_tree_path moved +0.061 ns from release 1.1, over 0.050 ns
  FAIL views: typ_1p20V_25C clk max_clock_tree_path moved -0.054 ns from release 1.1, over 0.050 ns
  FAIL views: fast_1p32V_m40C clk max_clock_tree_path moved -0.052 ns from release 1.1, over 0.050 ns

The latest arc came back to release 1.1's at the slow corner, but the
window is 0.48 ns wide against 0.547 ns, so the earliest arc stays late and
the typical and fast latest arcs now lie early. Meeting PW-4 needs the early
end about 0.03 ns earlier at the slow corner; the route stage's floor
(0.58 ns below the latest register) would allow it, and the early end here
is set by the tree stage's padding and trim.

The build was stopped in its ECO once its base had failed, to leave the
cores to r40's ECO sign-off. Its ECO revision was not built or signed off.
Commit 3daf30a takes the tree back to r40's, so the current commit builds
r40's base.

What was not run
----------------

No routed trial of t23 was run apart from r41. r41's ECO revision and its
views through ``make views`` were not made, and its ``--record`` figures
stayed in its clone. The cause of the slower data path was read on one path
only; whether a second sizing round on the routed layout would have met it
was not tried.
