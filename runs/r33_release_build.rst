r33: the release build of release 1.1
=====================================

One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
clean clone of commit 489eb3b, with an empty build folder: synthesis and
every flow stage, the base's GDS and sign-off with the own checks and their
bad cases, the ECO, its GDS and sign-off with the own checks, and the views
of both revisions. It took 176 minutes and ended with exit status 0.

Against release 1.0 (run r31), this commit adds the ECO's sizing round on its
own extraction (run r32), the ECO's check that every line of the slew report
is read, the clock buffer insertion gathered in one file, and documents.

Reproduction
------------

The base's flow files are those of release 1.0 but for the clock buffer
insertion, which was gathered into ``flow/clock_edits.tcl`` and gave
bit-identical databases of the cts and repair stages. The build's base
``final.odb`` is bit for bit run r31's::

  859a5afeb78b6b084c33f1ae56429040  build/zojila_sf/final.odb   (r33)
  859a5afeb78b6b084c33f1ae56429040  build/zojila_sf/final.odb   (r31)

The base's figures by stage are therefore those of run r31
(``runs/r31_release_build.rst``).

Base revision
-------------

Sign-off::

  PASS  equiv        6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed, 1658 s
  PASS  goals        4 of 4 items passed
  figures: bench_lookups_per_cycle=1.9277 bench_idle_latency_cycles=6 power_mw=100.26
           setup_slack_ns=0.010302 hold_slack_ns=0.029358
  SIGNOFF PASS zojila_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All 29 applicable checks pass, among them DRC, LVS, antennas, the RTL and
gate-level benches, coverage (lines 100%, branches 98.8%), mutants (93.3%,
control 95%), clocks (port-register skew 0.324 ns), IR drop (0.054%) and
power (100.26 mW). Equivalence of the netlist to synthesis is proved with
``scan_en`` held at 0 and the nine ``scan_out`` ports not compared. The
``rtl`` check proves the RTL equal to the netlist except at 20 of 22,054
compare points (bit 0 of bank 0's ``r_addr``, ``d_addr``, ``e_addr`` and
``m_addr``, of its twelve result entries' ``stored_beat`` and of the four
cores' ingress ``head_addr``), which rest on 64 random runs of 20,000 cycles
with no difference. The own checks::

  scan-shift: pass, 9 chains of 54 to 732 flops (5908 in all) shift 17877 bits out as sent
  reset-x: pass, 11 control outputs low in reset and known after it, in 433 clk and 81 ring_clk samples
  clock-slew: pass, 45356 pin readings, 0 misses, worst 0.198 ns (slow func clkbuf_leaf_3_clk_tap_band_east_clock/A)
  clock-latency: pass, slow corner, func mode: clk up to 2.098 ns with skew 0.575 ns, ring_clk up to 0.927 ns with skew 0.060 ns
    SRAM clock pins 1.783 to 2.054 ns, mean 1.875 ns against the registers' 1.864 ns, offset +0.011 ns
  hold-share: pass, hold buffers 0.69% of standard-cell area, under 10%; utilization 41.6%
  topmetal2: pass, no shape on TopVia2 (133), TopMetal2 (134)
  floorplan, floorplan crossing: pass

Each bad case was rejected as it must be. The base revision is signed off.

ECO revision
------------

The ECO ran once, on the base just built, at eight threads. Its progress
lines (the slew field now reads each line of the report)::

  eco: before, slow: setup 0.010 ns, hold 0.020 ns, 306 pins over 0.800 ns (worst 1.090 at _55987_/B1)
  eco: repaired, slow: setup 0.084 ns, hold 0.095 ns, 21 pins over 0.800 ns (worst 1.049 at input26889/A)
  eco: 7 port nets over 0.8 ns to route again
  eco: 1 nets in pieces after routing clk_root_south_clock
  eco: extracted, slow: setup -0.040 ns, hold 0.088 ns, no slew over its limit
  eco: 1 cells resized or added on the extracted layout, 4 nets to reroute
  eco: final: added 73 delay cells, 187 buffers, 11 diodes, 0 others; resized 104, moved 79, removed 0; 454 of 58066 base cells touched (0.78%, budget 2322)
  eco: routed, slow: setup 0.090 ns, hold 0.088 ns, no slew over its limit
  eco: routed, fast: setup 2.138 ns, hold 0.046 ns, no slew over its limit

Up to its extraction the ECO is release 1.0's, with the same -0.040 ns at
``snp_addr[9]``. The sizing round on its own extraction then resized one
cell and routed its four nets again, which met the endpoint. The ECO's
``final.odb`` is bit for bit that of trial r32 (MD5
cfa4d8bdb8dc45ec8e51e9613d498939). Sign-off (``make signoff-eco
SIGNOFF_ARGS=--record``, inside ``make signoff``)::

  PASS  equiv        6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  frozen       8 of 8 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed, 2025 s
  PASS  goals        5 of 5 items passed (eco_touched_cells_pct 0.76278, at most 4)
  figures: power_mw=100.33 setup_slack_ns=0.090334 hold_slack_ns=0.046258
  SIGNOFF PASS zojila_sf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off's touched count leaves the 11 antenna diodes out (443 of 58,066
cells, 0.763%). Equivalence holds with ``scan_en`` at 0 and ``scan_out`` not
compared, and the ``rtl`` check against the frozen RTL is a full proof but
for the same 20 compare points as in the base, which rest on the random
runs. Clocks (port-register skew 0.324 ns), IR drop (0.054%) and power
(100.33 mW) pass. The own checks on the ECO layout::

  scan-shift: pass, 9 chains of 54 to 732 flops (5908 in all) shift 17877 bits out as sent
  reset-x: pass, 11 control outputs low in reset and known after it
  clock-slew: pass, 45356 pin readings, 0 misses, worst 0.199 ns
  clock-latency: pass, slow corner, func mode: clk up to 2.094 ns with skew 0.574 ns
    SRAM clock pins 1.786 to 2.049 ns, mean 1.870 ns against the registers' 1.860 ns, offset +0.010 ns
  hold-share: pass, hold buffers 0.81% of standard-cell area; utilization 41.8%
  topmetal2: pass
  eco-frozen: pass, 14 SRAMs and 75531 supply shapes as in the base

Each bad case was rejected as it must be. The ECO revision is signed off.

Views
-----

``make views`` wrote and read back the 11 views of each revision. The SDC of
each mode reads back with the same slack (base func: setup +0.010 ns, hold
+0.029 ns; ECO func: setup +0.090 ns, hold +0.046 ns).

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

Not run in this build
---------------------

The clock latency check's hand-off rule (the registers' mean within 0.05 ns
of 1.864 ns) and its bad case came after the release commit; on this build's
databases the mean is 1.864 ns (base) and 1.860 ns (ECO), as printed above.
``runs/signoff.csv`` is this build's ``--record``: against release 1.0 only
the ECO's rows changed (setup -0.039888 to 0.090334 ns, touched cells
0.759337% to 0.76278%, hold and wire length within rounding).
