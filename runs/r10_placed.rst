r10: placed database of the committed flow
==========================================

``make place`` from the synthesized netlist of RTL 2853860 (tracker depth 8),
on 6 threads, in 4 min 15 s: floorplan, scan replacement, grid, timing-driven
global placement with scan stitching, port buffers, gain buffering, capped
setup repair, detailed placement and a global-route estimate.

.. image:: placement.png

Timing at the slow corner (1.08 V, 125 C) with the functional SDC, ideal
clocks, 5% derates, 225 ps setup and 40 ps hold uncertainty, and with scan_en
and test_mode left free so that shift paths are timed too::

  worst slack max 0.022
  tns max 0.000
  worst slack min -0.234

================================ ==============================================
figure                           value
================================ ==============================================
setup WNS, TNS                   +0.022 ns, 0 ns
hold WNS (ideal clocks)          -0.234 ns, left for repair after the tree
max slew                         one pin over: a macro's ``B_ADDR[1]``, 0.43
                                 ns against its own 0.38 ns limit
design area                      2,165,878 um2 (58% of the core)
utilization at first placement   53.1%
global-route overflow            912 edges, 32% of resources used
scan chains                      eight of 731 or 732 flops on ``clk``, one of
                                 54 on ``ring_clk``
================================ ==============================================

The global-route estimate holds back 30% of every layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          413181        148811           36.02%             0 /  2 / 323
  Metal3          535445        271117           50.63%             3 /  1 / 21
  Metal4          418404         47406           11.33%             0 /  3 / 553
  Metal5          545823        148328           27.18%             1 /  1 / 15
  Total          1912853        615662           32.19%             4 /  7 / 912

The sign-off checks placement, macros and grid passed on this database (run
with its path as ``files.odb``): every instance is legal, the 14 macros lie on
the 5 nm grid without overlap, every macro supply pin reaches the grid, and
``placed_cells`` is 55,626 with a utilization of 58.1%.

Not run here: the clock tree, hold repair, detailed routing and extraction.
The hold figure is with ideal clocks and means little until the tree is built.
