r45: hand-off clock trim on the routed layout
=============================================

Run r40's tree met the registers' mean ``clk`` arrival (+0.042 ns against
release 1.1) but its Liberty ``clk`` arcs came up to 0.106 ns late, at both
ends of the spread (slow: 1.473 to 2.009 ns against 1.367 to 1.914 ns). The
window that PW-4 leaves is narrow. Both ends must come in by 0.056 to 0.092
ns, and the mean may lose at most 0.092 ns. These probes and trials ran on
run r40's databases, outside a release build.

Uniform shifts
--------------

A shift of the whole tree would keep r40's ratios between corners, which
match release 1.1's. Three ways were measured.

* Trial t24 rebuilt the tree stage from r40's placement with every leaf a
  ``sg13g2_buf_8`` (no ``sg13g2_buf_4``). The registers came 0.016 to 0.026
  ns earlier on the placement estimate (1.586 to 2.212 ns against 1.612 to
  2.228 ns), and the clock network's power rose from 14.31 to 16.29 mW
  (flow's estimate with r40's activity). Rejected: 2 mW for a fifth of the
  shift.
* On r40's routed base, the entry buffer drove both column drivers directly
  (no ``clk_root_centre``), routed and extracted again. The column drivers
  came only 0.007 ns earlier: the longer climb (the entry net as routed has
  710 ohm in all) ate the buffer's 0.18 ns.
* The same with every trunk net four tracks wide. The taps came 0.018 to
  0.045 ns earlier, the late end did not move (+0.016 ns, the reroute's
  noise).

Trimming the ends
-----------------

The arcs are the earliest and the latest register, so the ends can be
trimmed where they are, on the routed arrivals. The probe on r40's final
database with its own extraction read exactly the sign-off's figures (1.632,
1.906 and 2.195 ns) and relates them to the models' slow arcs as arc =
(arrival - 0.086 ns) / 1.05. The trim (``flow/clock_handoff.tcl``) holds
the late end to 2.10 ns and brings the early end below 1.565 ns where the
spread stays within 0.59 ns.

Timed on r40's extraction before routing, the first attempts showed what
does not work. Smaller leaf or padding-chain buffers on these light loads
came out as fast or faster, never slower (1.531 ns became 1.517 ns). A leaf
moved onto a clock gate's output put nine ``sg13g2_buf_16`` inputs on a
``sg13g2_slgcp_1`` (2.673 ns), so a leaf moves only onto a net that a
``sg13g2_buf_16`` drives. A late limit of 2.09 ns resized 97 buffers and
left 2.117 ns, later than the 2.100 ns of a 2.10 ns limit, since the larger
leaves loaded the levels above. Trials h1 and h2 extracted the database
read back from disk in the session and stopped in detailed routing with
DRT-1010 (non-orthogonal wires at SRAM and port pins), as run r23 had; the
route stage extracts in the session of its own routing, so h3 and h4 read
r40's extraction from files instead.

Trial h3 (one round) resized 63 tree buffers, moved bank 1's late way-view
leaf one level up, removed one gate delay buffer ahead of core 2's queue 1
gate (its enable keeps 0.149 ns) and removed ``clk_pad_70`` above core 0's
ingress valid registers::

  clock hand-off: as routed, registers from 1.632 to 2.195 ns, mean 1.906 ns
  clock hand-off: late end trimmed by 63 buffers and 2 moves, registers from 1.632 to 2.100 ns, mean 1.900 ns
  clock hand-off: clk_pad_70 removed (0.100 ns), g_core\[0\].u_ingress.queue_valid\[0\]$_DFF_PN0_ from 1.632 to about 1.532 ns
  clock hand-off: 54 cells added, resized or moved, 73 nets rerouted
  final: setup WNS 0.013 ns, TNS 0.000 ns, hold WNS 0.032 ns

Routed, the late end was 2.124 ns: a resized leaf's input net is rerouted
whole, and bank 0's way 5 capture leaves on the same driver came 0.02 ns
later. Trial h4 ran a second round on h3's layout, which resized those four
leaves::

  clock hand-off: late end trimmed by 4 buffers and 0 moves, registers from 1.528 to 2.096 ns, mean 1.886 ns
  clock hand-off: 4 cells added, resized or moved, 5 nets rerouted
  final: setup WNS 0.019 ns, TNS 0.000 ns, hold WNS 0.031 ns

.. list-table:: routed register arrivals at the slow corner (flow's extraction)
   :header-rows: 1

   * - figure
     - release 1.1 (as arcs)
     - r40
     - h3 (one round)
     - h4 (two rounds)
   * - earliest register
     - 1.521 ns
     - 1.632 ns
     - 1.528 ns
     - 1.528 ns
   * - latest register
     - 2.096 ns
     - 2.195 ns
     - 2.124 ns
     - 2.093 ns
   * - mean
     - 1.864 ns
     - 1.906 ns
     - 1.886 ns
     - 1.886 ns
   * - spread
     - 0.575 ns
     - 0.563 ns
     - 0.596 ns
     - 0.565 ns
   * - setup, hold (flow's final timing)
     -
     - +0.010 ns, +0.037 ns
     - +0.013 ns, +0.032 ns
     - +0.019 ns, +0.031 ns

The models of h3 (``flow/views_extract.tcl``, ``flow/views_model.tcl`` and
``flow/views_check.tcl`` run by hand on its final database) meet the
hand-off at every corner::

  views: slow_1p08V_125C clk min_clock_tree_path 1.374 ns, release 1.1 1.367 ns, +0.007 ns
  views: slow_1p08V_125C clk max_clock_tree_path 1.942 ns, release 1.1 1.914 ns, +0.028 ns
  views: typ_1p20V_25C clk min_clock_tree_path 0.895 ns, release 1.1 0.864 ns, +0.031 ns
  views: typ_1p20V_25C clk max_clock_tree_path 1.246 ns, release 1.1 1.254 ns, -0.008 ns
  views: fast_1p32V_m40C clk min_clock_tree_path 0.626 ns, release 1.1 0.592 ns, +0.034 ns
  views: fast_1p32V_m40C clk max_clock_tree_path 0.855 ns, release 1.1 0.872 ns, -0.017 ns

No models were written for h4, and neither trial was signed off. The route
stage now runs the trim in two rounds (commit b1675f9); the release build
r46 runs it in the stage's own session and signs off its result.
