r10, r11: placed database of the committed flow
=================================================

``make place`` from the synthesized netlist of RTL 2853860 (tracker depth 8),
on 6 threads, in about 4 min 15 s: floorplan, scan replacement, grid, timing-driven
global placement with scan stitching, port buffers, gain buffering, capped
setup repair, detailed placement and a global-route estimate.

.. image:: placement.png

Timing at the slow corner (1.08 V, 125 C) with the functional SDC, ideal
clocks, 5% derates, 225 ps setup and 40 ps hold uncertainty, and with scan_en
and test_mode left free so that shift paths are timed too::

  worst slack max -0.020
  tns max -0.097
  worst slack min -0.229

================================ ==============================================
figure                           value
================================ ==============================================
setup WNS, TNS                   -0.020 ns, -0.097 ns
hold WNS (ideal clocks)          -0.229 ns, at the macros' ``B_DIN`` pins,
                                 whose hold is 0.94 ns; left for repair after
                                 the tree
max slew                         one macro ``B_DIN`` pin at its 0.60 ns limit
design area                      2,165,945 um2 (58% of the core)
utilization at first placement   53.1%
global-route overflow            899 edges, 33% of resources used
scan chains                      eight of 731 or 732 flops on ``clk``, one of
                                 54 on ``ring_clk``
================================ ==============================================

r10 met setup by 22 ps but left one macro address pin 0.05 ns over its slew
limit and three capacitance misses after legalization. r11 adds one more
electrical pass and a legalization after detailed placement, which cleared
them and moved the worst setup endpoint (an ingress queue entry) to -0.020 ns.
The figures above are r11's. The global-route estimate holds back 30% of every
layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          1912853        623278           32.58%             6 /  9 / 899

The worst setup path runs from an ingress head address (``g_core[1]``) through
the bank's issue checks and the grant back into the same core's queue
compaction (``g_queue[0].entry_q[28]``), 6.94 ns against 6.92 ns. The SRAM read
address has 0.32 ns to spare, and ``A_DOUT`` (5.6 ns after the ideal clock)
reaches its capture flops with 1.05 ns to spare.

``make ci-flow`` on the global placement of this netlist passes: both modes'
constraints are clean in ``check_setup`` and match every name, the macros are
legal and the supplies connected, the floorplan check passes and rejects the
flipped way of ``tests/cases/floorplan_way_flipped.tcl``, and
``signoff run --early`` gives SIGNOFF PARTIAL (lock, constrained 19 of 19,
exceptions 3 of 3, sdc 23 of 23).

The sign-off checks placement, macros and grid passed on this database (run
with its path as ``files.odb``): every instance is legal, the 14 macros lie on
the 5 nm grid without overlap, every macro supply pin reaches the grid, and
``placed_cells`` is 55,630 with a utilization of 58.1%.

Not run here: the clock tree, hold repair, detailed routing and extraction.
The hold figure is with ideal clocks and means little until the tree is built.
