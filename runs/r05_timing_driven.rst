r05: timing-driven global placement
===================================

The closing notes for IHP leave timing-driven placement off when scan is in.
Here the chains are stitched only after global placement, so the scan data pins
are still open while the placer weighs nets, and we tried it on the same
netlist (RTL 8d9ae32) from the same power-grid database.

==================================== =========== =========== ==================
placement                            WNS         TNS         failing endpoints
==================================== =========== =========== ==================
wirelength only, after repair_design -5.43 ns    -3637 ns    1,564
timing-driven, after repair_design   -1.46 ns    -416 ns     566
timing-driven, placed                -1.13 ns    -330 ns     567
==================================== =========== =========== ==================

The placer ran two timing-driven iterations and kept their buffers::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 189576.969 um^2 (+16.64%)
  [INFO GPL-0110] Timing-driven: new target density: 0.6749027

Setup repair then took about 8 minutes for 0.38 ns, so the flow caps it at 400
moves. Timing-driven placement is now the flow's setting. Because its buffers
stay in the database, the utilization at first placement is measured before
the placer runs and kept in the database for the floorplan check.
