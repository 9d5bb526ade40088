r27 ECO: hold and transition ECO on run r27's base
==================================================

``make eco`` (commit 8af9097, eight threads) on run r27's routed database,
with the parasitics of r27's sign-off, 60 ps of hold uncertainty and a 0.8 ns
data transition limit. It took 22 minutes and routed to zero violations.

.. list-table::
   :header-rows: 1

   * - figure (ECO's own analysis)
     - base r27
     - after repair, placement estimate
     - routed, extracted
   * - setup WNS, slow
     - -0.084 ns, 3 endpoints
     - +0.019 ns
     - -0.041 ns, 1 endpoint
   * - hold WNS, slow, 60 ps
     - +0.022 ns
     - +0.079 ns
     - +0.086 ns
   * - hold WNS, fast, 60 ps
     - +0.011 ns
     - +0.050 ns
     - +0.033 ns
   * - pins over 0.8 ns, slow
     - 316 (worst 1.140 ns)
     - 17 (worst 0.858 ns)
     - 15 (worst 0.857 ns)

Changes by class, against the base's 58,068 cells::

  eco: final: added 51 delay cells, 183 buffers, 7 diodes, 0 others; resized 103, moved 84,
       removed 0; 428 of 58068 base cells touched (0.74%, budget 2322)

The 15 pins left over 0.8 ns are all on input port nets, at their port
buffers and antenna diodes. Seven port nets over the limit were routed
again, and none came out shorter. The one setup miss after routing is
``g_snoop[0].u_snoop_out.after_last[0]`` to ``snp_addr[9]``, which the
repair had left at +0.019 ns on the placement estimate.

Sign-off of the ECO layout (``signoff run signoff/zojila_sf_eco.toml --only
lock,frozen,equiv,goals,electrical,slack``)::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       8 of 8 items passed
  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 15 pins over; worst input26803/A 0.8574 ns (at most 0.8)
  FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.040584 ns (at least 0),
             g_snoop[0].u_snoop_out.after_last[0]$_DFFE_PN1P_/Q to g_snoop[0].u_snoop_out.snp_addr[9]$_DFF_PN0_/D
  ERROR goals        0 of 4 items passed

Hold passes at every corner in sign-off (+0.017 ns at the fast corner with
60 ps), the ECO netlist is equivalent to the frozen RTL, and the frozen check
finds the clock tree, pins, outline and logic as in the base. The goals
could not be judged in this subset, which measures neither the bench nor the
cell count; sign-off's own cell figures are 234 added, 103 resized and 84
moved. The ECO's GDS, DRC, LVS, its own checks and its views were not run.

Views of both revisions
-----------------------

``make eco-gds``, ``make views-base`` and ``make views-eco`` then ran on run
r27's base and its ECO (four threads each). Each revision has its 11 views:
GDS, the LEF (444 pins on the 2384.64 x 1591.38 um outline, read back),
Liberty at the slow, typical and fast corners, each from a session of its
own and falling in delay from slow to fast, the netlist, SPEF per corner and
each mode's SDC, which reads back with the same slack::

  base: zojila_sf_func.sdc read back, setup -0.084 ns (total -0.132), hold 0.031 ns
  base: slow_1p08V_125C clk tree 1.328 to 1.904 ns, ring_clk tree 0.605 to 0.667 ns
  eco:  zojila_sf_func.sdc read back, setup -0.041 ns (total -0.041), hold 0.017 ns
  eco:  slow_1p08V_125C clk tree 1.321 to 1.883 ns, ring_clk tree 0.605 to 0.665 ns

Neither revision is signed off, so these views are not a hand-off.

Found later (run r28): the routed layout of this ECO has three clock trunk
nets in pieces (clk_tap_west_middle, clk_tap_west_north and
clk_tap_band_east), which its sign-off subset did not test, since LVS was
not run. The snoop-port miss above is partly that: the capture clock came
43 ps early through the shortened tap net. The ECO now routes such nets
again.
