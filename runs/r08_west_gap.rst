r06 to r13: congestion and the west gap
=======================================

With the RTL at a tracker depth of 8 (2853860), the placed timing closed to
within 15 ps (r06: WNS -0.013 ns, TNS -0.015 ns), but the global-route
estimate after detailed placement, with 30% of every layer held back, ended in
overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          414411        163895           39.55%             0 /  3 / 376
  Metal3          534618        295950           55.36%             3 /  1 / 143
  Metal4          419643         49969           11.91%             1 /  2 / 810
  Metal5          548277        146671           26.75%             4 /  1 / 498
  Total          1916949        656485           34.25%             8 /  7 / 1827

Usage is only a third of the resources, so the overflow is local. Of about
1,450 overflowing edges, 1,240 had no capacity at all: they lie over the inner
rows, where the macros block Metal2 to Metal4, and about 130 nets cross a row
there instead of going round it. Two kinds of net did so. Scan links joined
the last flop of one stripe to the first of the next across a macro row, since
the walk turned at every 40 um stripe whether or not it held flops; and
functional nets between the trackers in the centre band and the M stages in
the channels found the gaps full.

The stitching now turns only on stripes that hold flops, so a chain passes a
macro row at the row's end. The rest needs more room in the gaps. We tried
routability-driven placement and a wider west gap, each from the same grid
database:

====== ========================================= ========== ======== ==========
run    floorplan and placement                   WNS        TNS      overflow
====== ========================================= ========== ======== ==========
r06    west gap 80 um                            -0.013 ns  -0.015   1,827
r07    west gap 80 um, new scan walk             -0.013 ns  -0.015   2,012
r08    west gap 80 um, routability-driven        -0.380 ns  -65.6    1,153
r09a   west gap 120 um                           +0.022 ns  0        859
r09b   west gap 120 um, new scan walk            +0.022 ns  0        899
r12    west gap 160 um, new scan walk            -0.004 ns  -0.006   1,932
r13    west gap 120 um, placement density 0.50   -0.077 ns  -1.196   4,672
====== ========================================= ========== ======== ==========

The overflow figures move by a few hundred between otherwise equal runs, since
the router stops after a fixed number of rip-up rounds. The 120 um west gap
halved the overflow and met setup, so the floorplan now uses it, which leaves
42.7 um for each inner gap. A 160 um west gap squeezed the inner gaps to 22.6
um and doubled the overflow again, and a lower placement density spread the
logic further from the gaps, with five times the overflow. Routability-driven placement cost 0.4 ns for less
gain and stays off.

Still open: the remaining overflow, about 900 edges, most of them over the
rows of bank 1. Detailed routing has not been run.
