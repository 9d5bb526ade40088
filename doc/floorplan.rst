Zojila-SF floorplan and clocking
================================

The block is a rectangle of 2364.5 x 1576.3 um of core (1.5:1), inside a die
of 2384.6 x 1591.4 um. Its 14 SRAMs lie in four rows of three ways and a pair
of victim-pointer macros in the middle, and the standard cells fill the bands
between them. Every figure below comes from the flow's own scripts
(``flow/floorplan.tcl`` and the stages after it), which find the macros and
ports by query, so the numbers move with the netlist. The runs named in
brackets are recorded in ``runs/``.

Outline
-------

The outline is sized at the floorplan stage from the synthesized netlist, so
that standard cells and macros cover 53% of the core at the first placement.
The standard-cell area counts every flop as its scan twin and every tied pin
with a tie cell of its own, since both appear before placement.

=============================== ============== ===========================
item                            figure         run
=============================== ============== ===========================
logic cells (buffers, ties out) 34,814         r10, size check
registers                       5,908          r10
tie cells, one per tied pin     8,335          r10, floorplan
cell area at first placement    0.708 mm2      r10, floorplan
macro area                      1.270 mm2      14 macros
core                            3.727 mm2      r10
utilization at first placement  53.1%          r10, global placement
=============================== ============== ===========================

The Zojila-SF architecture (Floorplan) estimated 0.6 mm2 of cells and a core
of 2300 x 1535 um. The
synthesis at a tracker depth of 8 gives 0.71 mm2 with scan and ties, so the
core is 3% larger in each direction. The first synthesis, at a depth of 16,
had 0.87 mm2 (run r01).

Bands
-----

From north to south the core holds these bands. Macro rows are 37 placement
rows (139.86 um) for the 136.97 um macros. The south strip, the two channels and
the centre band share the rest of the height in the architecture's ratio of
100:220:380.

===================== ========= ==============================================
band                  height    contents
===================== ========= ==============================================
bank 0 outer row      139.86 um ways 0 to 2, R0, pins facing south
bank 0 channel        241.92 um read capture, S, E and M stages of bank 0
bank 0 inner row      139.86 um ways 3 to 5, MX, pins facing north
centre band           423.42 um ingress, trackers and snoop ports (west),
                                registers, both victim-pointer macros
bank 1 inner row      139.86 um ways 0 to 2, R0, pins facing south
bank 1 channel        241.92 um as bank 0
bank 1 outer row      139.86 um ways 3 to 5, MX, pins facing north
south strip           109.62 um ring node, reset synchronizers, clock entry
===================== ========= ==============================================

The outer rows stand on the core edge, so no cells lie beyond them. Each
victim pointer stands in the centre band against its bank's inner row, one
halo away, centred under the middle column, with its pins facing the band
(bank 0's R0, bank 1's MX).

Across the core the three columns of 702.83 um ways leave 120.0 um on the west
side, 42.72 um in each of the two inner gaps and 50.55 um on the east side. The west gap
carries each bank's S stage against the ingress and tracker logic, and with it
most wires between the centre band and the channels, since the macros block
Metal2 to Metal4. The architecture asks for at least 80 um. At 80 um the global-route
estimate spilled over the inner rows, and 120 um halved that overflow (runs r06
to r13, where 160 um and a lower placement density both raised it again). The east gap holds the result lanes.

Keep-outs
---------

Rows are cut 4.8 um (ten sites) to either side of every macro and 7.56 um (two
rows) above and below it. Along each macro's pin edge a strip of four rows
(15.12 um) is limited to 50% density. It leaves room for the delay cells that
the macro inputs' hold needs and for the ECO, while the read-capture flops can
still stand next to the pins.

The two inner gaps of every macro row hold no cells at all. Over the macros
Metal2 to Metal4 are blocked and Metal5 runs east-west, so the gaps are the
only way north or south across a row, and every wire between the centre band
and a bank's channel climbs through them. With cells in the gaps the
global-route estimate after placement had 899 overflowing edges, without
them 795 (run r15). Global routing holds back 30% of Metal2 and Metal3 for the
detailed router but only 15% of the vertical Metal4 (and of Metal5), which
brought the first routing from 1,530 overflowing edges to under 100.

Pins
----

All signal pins are placed by the floorplan script in an order that follows
the data flow.

=================================== ======= ===================================
ports                               edge    placement
=================================== ======= ===================================
``req*``, ``snp*``, ``ack*`` (320)  west    beside the centre band on Metal3,
                                            1.26 um apart, core 0 to the north,
                                            each core's request, snoop and ack
                                            pins together
``l2_res0_*`` (40)                  east    beside bank 0's channel, Metal3
``l2_res1_*`` (40)                  east    beside bank 1's channel, Metal3
``clk``                             south   middle of the edge, Metal2
``scan_in``, ``scan_en``,           south   west of ``clk``, 9.6 um apart
``test_mode``, ``rst_n``
``ring_*``, ``ring_clk``,           south   east of ``clk``, 9.6 um apart
``ring_rst_n``, ``scan_out``
=================================== ======= ===================================

The 320 core-side pins need 1.26 um each, three Metal3 tracks, so no core's
wires run along the west gap past a macro row.

Power grid
----------

``VDDARRAY!`` of every macro joins ``VDD``, and ``VSS!`` joins ``VSS``.

========== ================================================================
layer      use
========== ================================================================
Metal1     0.44 um rails along every placement row
Metal5     2.0 um straps, east-west, 16 um apart over each macro, joined
           by Via4 to the macro's Metal4 supply columns (``VDD!`` in the
           lower 47 um of the macro, ``VDDARRAY!`` above it, ``VSS!``
           full height)
TopMetal1  4.0 um straps, north-south, a VDD and VSS pair every 60 um; these
           are the block's supply pins
TopMetal2  nothing, it belongs to the chip
========== ================================================================

The rails reach the TopMetal1 straps through via stacks. The grid stage fails
on an unconnected supply pin or on a ``check_power_grid`` error, and the
placement stage checks the grid again once every cell stands on a rail.

Signals route on Metal2 to Metal5 (``set_routing_layers``); Metal1 is used
only inside the cells.

Scan
----

Every flop is replaced by its scan twin before the grid is built, since
``scan_replace`` fails on IHP once the grid exists. After global placement the
chains are stitched by location: the flops of each domain are walked in 40 um
horizontal stripes, east and west in turn, and the ``clk`` walk is cut into
eight equal chains (``scan_in[0..7]`` to ``scan_out[0..7]``, 731 or 732 flops
each). The 54 ``ring_clk`` flops form chain 8. The walk turns only on a stripe
that holds flops, so a chain passes a macro row at the row's end. Each synchronizer's first stage
is followed in its chain by its own second stage, so that no chain ends on a
first stage and the chain adds no foreign load to it.

Shift-mode port budgets
~~~~~~~~~~~~~~~~~~~~~~~

In shift mode both clocks run at 50 ns. We give the tester 20 ns, 40% of the
period, on every port in both directions, which leaves 30 ns inside for a chain
end that may stand anywhere on the die. In functional mode the scan ports take
3.0 ns on their chain's clock, like the core channels.

Clocking
--------

``clk`` enters at the middle of the south edge, 1192.3 um from the west
corner, where a ``sg13g2_buf_16`` drives the 800 um to the tree's root at the
centre of the sinks. The tree builder (``clock_tree_synthesis``, buffers
``sg13g2_buf_2`` to ``sg13g2_buf_16``, leaf clusters of eight for the
library's fanout limit, a buffer every 200 um) makes one tree for the 612
free-running registers, one for the 28 macro clock pins and the 132 clock
gates, and one behind every clock gate. It pads the gate and macro tree with
delay buffers up to the free registers' latency, so a register behind a
large gate arrives a whole subtree later and the macros land in the middle
of the spread.

Every clock gate that drives a single buffer is then moved next to that
buffer. The gate cell (``sg13g2_slgcp_1``) comes in one size only, and where it
stood by its enable logic, far from its tree, a routed trial showed 0.94 to
1.18 ns of clock slew at bank 0's M and E gates. The enable wire grows
instead, and the timing repair after the tree buffers it.

A latency trim in the clock-tree stage then moves late branches up the tree:
a buffer or clock gate is connected to its driver's input instead of its
output, latest first, as long as no register below it comes earlier than the
earliest register and the driver's input net keeps at most eight loads. It
stops once the registers fit 0.55 ns and the macros stand 0.15 to 0.45 ns
before the registers' mean, which is the plan's early clocking of the
macros. ``ring_clk`` serves only the ring node in the south strip.

================================= =================== ==================
figure (slow corner)              target              run r16
================================= =================== ==================
``clk`` insertion, registers      at most 3.0 ns      2.394 to 3.207 ns
``clk`` skew over all sinks       within 0.6 ns       0.856 ns
macro clock pins                  about 0.3 ns early  2.351 to 2.497 ns
                                                      (mean 2.66 ns)
clock slew at the sinks           at most 0.5 ns      0.204 ns
================================= =================== ==================

Insertion and skew still miss. The late registers sit behind bank 0's M and
E clock gates, five buffer levels deep, and every net above them already
drives eight loads, so the trim finds no room to move them.

Placed timing
-------------

Placement is timing-driven at a target density of 0.60. Ports are then
buffered, ``repair_design`` runs with gain buffering, ``repair_timing``
repairs setup, and one more electrical pass follows legalization. At the slow
corner, with the functional SDC, scan flops, clock gates, OCV derates and
uncertainty, the placed database of run r11 has these figures.

================================ ==========================
figure                           value
================================ ==========================
setup WNS, TNS                   -0.020 ns, -0.097 ns
hold WNS, ideal clocks           -0.229 ns
placed cells                     55,630
cell area                        0.896 mm2
utilization after repair         58.1%
global-route overflow            899 of 1.9 million edges
================================ ==========================

The hold misses are at the macros' data inputs, whose hold is about 0.94 ns,
and are repaired after the clock tree (run r16). The global-route overflow
lay mostly over the rows of bank 1; the empty inner gaps and the smaller
reserve on Metal4 brought it under 100 edges, which the detailed router
cleared (runs r15 and r17).

Routed layout
-------------

The first routing (run r17) is clean for the router and for antennas, and the
first full sign-off (run r18) passes DRC, LVS and IR drop (0.13% on each
rail). Timing does not close after routing. The placement estimate takes
every net straight across the macros, while the routes have to go through
the row gaps, so nets between the centre band and a channel, and clock
branches whose registers lie on both sides of a row, come out much longer
than the tree and the repairs assumed. The routed clock reaches 5.27 ns with
2.66 ns of skew, and the worst setup slack is -4.65 ns. The figures and the
next steps are in the run records and in ``signoff/pending``.
