r31: the release build
======================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
clean clone of commit 34beb78, with an empty build folder: synthesis and
every flow stage, the base's GDS and sign-off with the own checks and their
bad cases, the ECO, its GDS and sign-off with the own checks, and the views
of both revisions. It took 168 minutes and ended with exit status 0.

This build carries the route stage's clock corrections and sizing-only
repair on the extracted layout (run r30), and the ECO's straight port-net
guides and 150 ps of setup in hand. The ECO's sizing round on its own
extraction (run r32) came after it and is not in this build.

Reproduction
------------

The stages up to global routing have the same inputs as in run r29, and the
route and final stages the same as the trial of run r30, which ran them at
eight threads from r29's global-route database. The build's final.odb is bit
for bit the trial's (MD5 859a5afeb78b6b084c33f1ae56429040). An earlier clean
``make signoff`` at commit b3a87f1, stopped in its base sign-off when this
build began, had likewise rebuilt r29's final.odb bit for bit
(e1b7aa62c733ea597c9757a4d9811950).

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - setup WNS
     - TNS
     - hold WNS
     - issue loop, worst gate enable
   * - placed
     - +0.050 ns
     - 0
     - -0.145 ns
     - +0.776 ns
   * - on the tree
     - -0.229 ns
     - -1.335 ns
     - -0.297 ns
     - -0.229 ns
   * - repaired on the tree (8 gates delayed)
     - +0.014 ns
     - 0
     - +0.025 ns
     - +0.168 ns
   * - global route, repaired
     - -0.123 ns
     - -0.167 ns
     - +0.045 ns
     - +0.026 ns
   * - extracted, before the routed repair
     - -0.150 ns
     - -0.420 ns
     - -0.034 ns
     - -0.110 ns
   * - final (3 clock buffers, 19 buffers and 2 resized for slew and fanout, 8 resized for setup, 15 hold cells)
     - +0.010 ns
     - 0
     - +0.029 ns
     - +0.051 ns
   * - sign-off
     - +0.010 ns
     - 0
     - +0.029 ns (fast)
     - +0.051 ns

The global route's final report has no overflow. Sign-off::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 1787 s
  PASS  lvs          11 of 11 items passed
  PASS  goals        4 of 4 items passed
  figures: bench_lookups_per_cycle=1.9277 bench_idle_latency_cycles=6 power_mw=100.26
           setup_slack_ns=0.010302 hold_slack_ns=0.029358
  SIGNOFF PASS zojila_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every class passes, among them DRC, LVS, antennas, equivalence, the RTL and
gate-level benches, coverage (lines 100%, branches 98.8%), mutants (93.3%,
control 95%), electrical, clocks (port-register skew 0.324 ns), IR drop
(0.054%) and power (100.3 mW). The own checks::

  scan-shift: pass, 9 chains of 54 to 732 flops (5908 in all) shift 17877 bits out as sent
  reset-x: pass, 11 control outputs low in reset and known after it, in 433 clk and 81 ring_clk samples
  clock-slew: pass, 45356 pin readings, 0 misses, worst 0.198 ns (slow func clkbuf_leaf_3_clk_tap_band_east_clock/A)
  clock-latency: pass, slow corner, func mode: clk up to 2.098 ns with skew 0.575 ns, ring_clk up to 0.927 ns with skew 0.060 ns
    SRAM clock pins 1.783 to 2.054 ns, mean 1.875 ns against the registers' 1.864 ns, offset +0.011 ns
  hold-share: pass, hold buffers 0.69% of standard-cell area, under 10%; utilization 41.6%
  topmetal2: pass, no shape on TopVia2 (133), TopMetal2 (134)
  floorplan, floorplan crossing: pass, 0 data nets across a stack

Each bad case was rejected as it must be. The base revision is signed off.

ECO revision
------------

The ECO ran once, on the base just built, at eight threads:

.. list-table::
   :header-rows: 1

   * - ECO step
     - cells touched (of 58,066)
     - slow setup
     - slow hold (60 ps)
     - fast hold (60 ps)
     - port-net pins over 0.8 ns
   * - base, read with the ECO's constraints
     -
     - +0.010 ns
     - +0.020 ns
     - +0.009 ns
     - 306 pins (1.090 ns)
   * - transition repair (186 buffers, 99 resized, 48 moved)
     - 333
     -
     -
     -
     -
   * - hold repair (73 delay cells)
     - 406
     -
     -
     -
     -
   * - setup repair, 150 ps in hand (1 buffer, 4 resized)
     - 411
     - +0.084 ns (estimate)
     - +0.095 ns
     - +0.050 ns
     - 21 pins (1.049 ns, estimate)
   * - legalized, routed (7 port nets along their rows), 11 antenna diodes
     - 452
     - -0.040 ns
     - +0.088 ns
     - +0.046 ns
     - 0

The setup repair stopped at +0.084 ns, short of the 150 ps it aims for,
where sizing and buffering found no further move. The detailed router again
left clk_root_south_clock in pieces, which the ECO found and routed again in
one round. Sign-off (``make signoff-eco SIGNOFF_ARGS=--record``, inside
``make signoff``)::

  OPEN  slack        38 of 39 items passed
        setup/func/slow_1p08V_125C: -0.039888 ns, g_bank[0].u_bank.u_tracker.snoop_pending[0]$_DFF_PN0_/Q
        to g_snoop[0].u_snoop_out.snp_addr[9]$_DFF_PN0_/D; 1 of 12607 endpoints miss
  PASS  electrical   19 of 19 items passed
  PASS  frozen       8 of 8 items passed (logic, clock tree, ports, pins, pin order, outline, TopMetal1, TopVia1)
  PASS  drc          3 of 3 items passed, 1740 s
  PASS  lvs          11 of 11 items passed
  PASS  goals        5 of 5 items passed (eco_touched_cells_pct 0.75934, at most 4)
  SIGNOFF OPEN zojila_sf_eco (not signed off): 29 passed; open: slack

Equivalence to the frozen RTL, the benches on the ECO netlist, antennas,
routing, clocks (port-register skew 0.324 ns), IR drop (0.054%) and power
(100.3 mW) pass. The 22 input port-net pins over 0.8 ns of run r29 are gone:
the seven port nets that the ECO routes again now follow their pin's row. The
own checks on the ECO layout::

  scan-shift: pass, 9 chains of 54 to 732 flops (5908 in all) shift 17877 bits out as sent
  reset-x: pass, 11 control outputs low in reset and known after it
  clock-slew: pass, 45356 pin readings, 0 misses, worst 0.199 ns
  clock-latency: pass, slow corner, func mode: clk up to 2.094 ns with skew 0.574 ns
  hold-share: pass, hold buffers 0.81% of standard-cell area; utilization 41.8%
  topmetal2: pass
  eco-frozen: pass, 14 SRAMs and 75531 supply shapes as in the base

Each bad case was rejected as it must be. The setup miss is the same
snoop-port endpoint as in runs r27 and r29, which the ECO's estimate again
read as met. It stood in signoff/pending, so the ECO revision is OPEN and
not signed off. Run r32 meets it with a sizing round on the ECO's own
extraction, after this build.

Views
-----

``make views`` wrote and read back the 11 views of each revision. The SDC of
each mode reads back with the same slack (base func: setup +0.010 ns, hold
+0.029 ns; ECO func: setup -0.040 ns, hold +0.046 ns).

.. list-table::
   :header-rows: 1

   * - Liberty clock tree arcs
     - base
     - ECO
   * - ``clk``, slow
     - 1.367 to 1.914 ns
     - 1.363 to 1.910 ns
   * - ``clk``, typical
     - 0.864 to 1.254 ns
     - 0.861 to 1.252 ns
   * - ``clk``, fast
     - 0.592 to 0.872 ns
     - 0.590 to 0.870 ns
   * - ``ring_clk``, slow
     - 0.606 to 0.665 ns
     - 0.606 to 0.663 ns

The clock-to-output delays sampled at seven ports differ between the
revisions by at most 16 ps (``l2_res0_valid`` at the slow corner, 2.697
against 2.713 ns).
