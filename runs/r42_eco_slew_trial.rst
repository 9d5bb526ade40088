r42: the ECO's slew fixes on r40's base
=======================================

The ECO stage of commit 75bf456 run on run r40's final database and its
sign-off parasitics, outside a release build, at six threads. The stage
leaves ``sg13g2_buf_1`` out and splits each routed net over 0.72 ns by a
buffer on the ECO's own extraction (run r40's ECO failed the sign-off with 11
pins over 0.8 ns, 10 of them behind one ``sg13g2_buf_1``). Figures are the
stage's own; no sign-off was run on its result.

The repair chose four more buffers than in r40 and no ``sg13g2_buf_1``. On
the ECO's extraction six pins were still over 0.8 ns, the worst the 2-pin net
that r40 had left, and the split took two nets and kept 22 port nets, which
the ECO routes along their rows instead::

  eco: extracted, slow: setup 0.019 ns, hold 0.133 ns, 6 pins over 0.800 ns (worst 0.906 at place21355/A)
  slew split: net33155, 8 loads, buffer at 351.3 1121.1 um
  slew split: _24699_, 1 loads, buffer at 214.6 820.5 um
  slew split: 2 nets split
  eco: final: added 32 delay cells, 234 buffers, 6 diodes, 0 others; resized 90, moved 63, removed 0; 425 of 57260 base cells touched (0.74%, budget 2290)
  eco: routed, slow: setup 0.029 ns, hold 0.133 ns, 2 pins over 0.800 ns (worst 0.841 at slew_split33255/A)
  eco: routed, fast: setup 2.240 ns, hold 0.042 ns, no slew over its limit

.. list-table::
   :header-rows: 1

   * - figure
     - r40's ECO
     - this trial
   * - pins over 0.8 ns, routed
     - 11 (worst 1.219 ns)
     - 2 (worst 0.841 ns)
   * - setup, hold (slow, fast)
     - +0.029 ns, +0.043 ns
     - +0.029 ns, +0.042 ns
   * - cells touched
     - 418
     - 425

The 1.219 ns net of r40 is gone. A split buffer still reads 0.841 ns at its
input: halfway along the net, the driver keeps half the wire, which was not
enough here, so the ECO revision would still miss the sign-off's 0.8 ns by
two pins on this extraction. A split nearer the driver, or a second round
of the split, was not tried.
