r47: setup and early end in the hand-off trim, on r46's layout
=============================================================

Trials on run r46's routed database with its own extraction, outside a
release build, with the trim of commit 6af0c7e. Figures are the flow's
(``flow/final.tcl``), not the sign-off's.

Trial h5 ran one trim round. Before the late and early ends, the path short
of setup lost the two padding buffers below its launching register's gate,
and where no pad fitted above the earliest register, its decode leaf took the
next size::

  clock hand-off: clk_pad_17 removed (0.137 ns) above g_bank\[0\].u_bank.g_way\[5\].u_way.captured_word\[11\]$_DFF_P_, path slack -0.260 ns
  clock hand-off: clk_pad_50 removed (0.144 ns) above g_bank\[0\].u_bank.g_way\[5\].u_way.captured_word\[11\]$_DFF_P_, path slack -0.153 ns
  clock hand-off: clk_pad_16 stays above g_bank\[0\].u_bank.g_way\[5\].u_way.captured_word\[11\]$_DFF_P_, its registers' setup 1000000000.000 ns, earliest 1.238 ns
  clock hand-off: clkbuf_2_3__f_g_bank\[0\].u_bank.g_way\[5\].u_way.decode_clk from sg13g2_buf_4 to sg13g2_buf_8, g_bank\[0\].u_bank.g_way\[5\].u_way.entry\[12\]$_DFF_P_ at 1.600 ns
  clock hand-off: early end trimmed, registers from 1.548 to 2.098 ns, mean 1.885 ns
  final: setup WNS -0.117 ns, TNS -0.117 ns, hold WNS 0.025 ns

The third pad stands above the gate itself, where the check counts no
registers (the walk below a pad passes buffers only), and the spread's floor
kept it. With the gate's output now loading a ``sg13g2_buf_16`` directly,
the two pads gave 0.143 ns, not their 0.281 ns. Routed, the registers came
1.544 to 2.096 ns (mean 1.876 ns, spread 0.552 ns), which stand for slow
arcs of about 1.389 and 1.914 ns against release 1.1's 1.367 and 1.914 ns.
No models were written for h5.

Trial h6 sized h5's layout once more on its extraction (sizing only, as the
route stage's repair and the ECO's last round do)::

  probe before: setup -0.117 hold 0.025
  [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
  probe sized, old wires: setup 0.031 hold 0.025

Its detailed routing then stopped::

  Error: clk_tap_east_north_clock 3 pin not visited #guides = 14
  [ERROR DRT-0206] checkConnectivity error.

The router broke a trunk tap net (non-default rule) that the ten rerouted
nets pass, as it leaves such nets in pieces in the ECO (runs r28, r29, r31 and r40).
This trial read its database back from disk; the route stage runs the round
in its own session, as it runs the repair round. Whether the error comes
there too is not known.

The route stage therefore sizes within each trim round, before its routing,
so that the sizing adds no routing round of its own. Trial h7 ran that
round on r46's layout: the same trim, then the same five cells, routed with
the trim's changes in one pass, without the error::

  probe trimmed, old wires: setup -0.096 hold 0.030
  [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
  probe sized, old wires: setup 0.031 hold 0.030
  clock hand-off: 6 cells added, resized or moved, 14 nets rerouted
  final: setup WNS 0.031 ns, TNS 0.000 ns, hold WNS 0.025 ns

Routed, its registers came 1.544 to 2.096 ns, mean 1.876 ns, and its
models (written by hand as for trial h3) meet the hand-off at every corner::

  views: slow_1p08V_125C clk min_clock_tree_path 1.389 ns, release 1.1 1.367 ns, +0.022 ns
  views: slow_1p08V_125C clk max_clock_tree_path 1.915 ns, release 1.1 1.914 ns, +0.001 ns
  views: typ_1p20V_25C clk min_clock_tree_path 0.894 ns, release 1.1 0.864 ns, +0.030 ns
  views: typ_1p20V_25C clk max_clock_tree_path 1.251 ns, release 1.1 1.254 ns, -0.003 ns
  views: fast_1p32V_m40C clk min_clock_tree_path 0.607 ns, release 1.1 0.592 ns, +0.015 ns
  views: fast_1p32V_m40C clk max_clock_tree_path 0.865 ns, release 1.1 0.872 ns, -0.007 ns

The sign-off of h7's layout (``signoff run signoff/zojila_sf.toml`` on its
final database, outside a release build) passed slack, electrical, clocks,
antennas, power, IR, the benches and equivalence, but failed routing and
LVS on one net::

  fail opens: 1 of 57427 signal nets open: clk_tap_east_north_clock (clk_tap_east_north/X on Metal1 at 1609.500 1192.595 um does not reach clk_pad_78/A)
  fail opens: 1 opens: clk_tap_east_north_clock is in 2 pieces, the smallest with clk_tap_east_north/X (1604.40, 1192.59)

The router had left the trunk tap net that h6 stopped on in two pieces,
without a word. The route stage now ends with the ECO's mending of such
nets. Trial h8 ran it on h7's layout::

  route: 1 nets in pieces after routing clk_tap_east_north_clock
  route: 0 nets in pieces after routing
  final: setup WNS 0.031 ns, TNS 0.000 ns, hold WNS 0.030 ns

and the sign-off classes that h7 failed or that the mending could move,
run on h8's layout (``--only routing,lvs,slack,electrical,clocks,antenna``),
passed::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  setup, slow: 0.031281 ns at g_core[1].u_ingress.g_queue[2].u_gate.u_cell/GATE
  hold, fast: 0.029937 ns at g_bank[1].u_bank.g_way[0].u_way.u_sram.u_macro/B_DIN[16]

DRC, power and the other classes were not run on h8's layout; the mending
rerouted one clock net and no cell.

None of these trials is a release build. The route stage that they add up
to (commit 7b50a0b) runs the trim, sizing and mending in the session of its
own routing, which no run has done yet.

.. list-table::
   :header-rows: 1

   * - figure
     - r46 (two rounds, commit b1675f9)
     - h5 (trim of 6af0c7e)
     - h6 (sizing, before routing)
     - h7 (trim and sizing, one round)
   * - setup (slow)
     - -0.260 ns
     - -0.117 ns
     - +0.031 ns
     - +0.031 ns
   * - hold (fast)
     - +0.030 ns
     - +0.025 ns
     - +0.025 ns
     - +0.025 ns
   * - registers, earliest to latest
     - 1.600 to 2.098 ns
     - 1.544 to 2.096 ns
     - not routed
     - 1.544 to 2.096 ns
