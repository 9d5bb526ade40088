r28: later clocks for the issue-loop gates, more padding passes, and the ECO's setup rule
======================================================================================

Trials on copies of run r27's databases, three and four threads, not a
release build. Run r27 missed setup by 0.084 ns at three ingress-queue gate
enables of the issue loop, and its ECO left one snoop-port endpoint at
-0.041 ns.

Gate enables
------------

The worst r27 path runs from bank 1's tracker to core 0's queue 1 gate. The
launch register sits behind its slot gate at 1.84 ns, while the queue gate
hangs two levels below its tap and is clocked at 1.01 ns::

  0.874 ^ clk_tap_west_north/X (sg13g2_buf_16)          capture, 7.5 ns later
  1.009 ^ clkbuf_1_1_0_clk_tap_west_north_clock/X
  1.023 ^ g_core[0].u_ingress.g_queue[1].u_gate.u_cell/CLK
  ...
  1.843 ^ g_bank[1].u_bank.u_tracker.g_slot[3].stored_victim[8]$_DFF_P_/CLK   launch
  8.194 v g_core[0].u_ingress.g_queue[1].u_gate.u_cell/GATE
         -0.084 slack (VIOLATED)

So the data path has 6.35 ns and the gate gives away 0.83 ns of clock. The
registers behind each queue gate launch with about 3 ns to spare and arrive
at 1.7 to 2.0 ns, below the latest register (2.11 ns placed). The repair
stage now puts a sg13g2_buf_2 ahead of the clock pin of each issue-loop gate
whose enable has less than 0.15 ns, up to two, while the registers behind it
keep 0.3 ns of launch slack and stay below the latest register. On r27's
tree it delayed eight queue gates once.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - r27
     - r28 trial
   * - after the repair stage, setup WNS / TNS
     - -0.011 / -0.011 ns
     - +0.014 / 0.000 ns
   * - global route, setup WNS / TNS
     - -0.199 / -0.653 ns
     - -0.123 / -0.167 ns
   * - global route, worst gate enable
     - -0.128 ns
     - +0.026 ns
   * - global route, hold WNS
     - +0.027 ns
     - +0.045 ns

The trial stopped at global routing. Its thread count (three) differs from
the flow's eight, so the release build is the routed test of the change.

Padding passes
--------------

Four padding passes leave the south band's queue registers (behind
clk_tap_band_west and four padding buffers) as the earliest sinks, 0.604 ns
before the latest after routing. Six passes moved the whole spread later
instead: registers 1.790 to 2.324 ns placed against 1.575 to 2.113 ns, skew
0.534 against 0.538 ns, and setup after the tree -0.333 against -0.229 ns.
Rejected, the tree keeps four passes.

ECO setup rule
--------------

The ECO repaired setup only where it had made the slack or the count of
failing endpoints worse. On r27 the base's three misses vanished in the ECO,
so that rule saw nothing, while one snoop-port path went from +0.079 ns on the
base to -0.041 ns routed. The routed path shows a new transition buffer
(wire33282) and a capture clock 43 ps earlier, with the tap net
clk_tap_west_middle at 99 fF against 158 fF in the base's sign-off SPEF.

.. list-table::
   :header-rows: 1

   * - ECO on r27's base
     - repair's estimate, slow setup
     - routed, slow setup
     - cells touched
   * - old rule (run r27 ECO)
     - not repaired
     - -0.041 ns, 1 endpoint
     - 428
   * - repair at every failing endpoint, 20 ps in hand
     - +0.031 ns
     - -0.041 ns, 1 endpoint
     - 429
   * - 80 ps in hand, nets in pieces routed again
     - +0.048 ns
     - -0.005 ns, 1 endpoint (the base's tracker to queue-gate path)
     - 436

The routed ECO also had three clock trunk nets in pieces, with no violation
reported by the router. In the ECO's extraction of r27 the tap net
clk_tap_west_middle_clock has two of its five pins in resistor trees of
their own (clk_pad_53 and clkbuf_leaf_0_clk_tap_west_middle_clock), and the
131 um Metal3 segment to them is gone from the DEF; clk_tap_west_north_clock
and clk_tap_band_east_clock are split the same way. All three carry the
trunk's non-default rule. The base's own extraction has no such net. This
explains the 59 fF and the earlier capture clock above, and it would have
failed LVS, which the ECO subset of run r27 did not run. The ECO now
extracts its layout after routing, finds the nets whose pins the extracted
wires do not join, and routes those nets again, up to three rounds, and
stops with an error if any remain.

With the three trunk nets routed again, the snoop-port endpoint passes, and
the one routed miss left on r27's base is the base's own gate-enable path
(-0.005 ns), which the gate clock change above addresses in the base. The
ECO's transition repair leaves 15 input port-net pins over 0.8 ns (0.857 ns)
in every trial.
