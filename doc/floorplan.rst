Zojila-SF floorplan and clocking
================================

The block is a rectangle of 2364.48 x 1576.26 um of core (1.5:1), inside a die
of 2384.64 x 1591.38 um. Each bank's seven SRAMs stand in a stack at a die
edge, bank 0 on the west and bank 1 on the east, and the standard cells fill
one logic region between the two stacks over the full height, with a south band
under each stack. Within a stack the six ways face each other in pairs across
pin channels that open toward the logic region, so no north-south wire has to
cross a macro. Every figure below comes from the flow's own scripts
(``flow/floorplan.tcl`` and the stages after it), which find the macros and
ports by query, so the numbers move with the netlist. The runs named
are recorded in ``runs/``. This is the third floorplan. The first two
and why they were left are summarized at the end.

The figures cover the placement and the clock tree only (run r22). Routing of
this floorplan is not part of them.

Outline
-------

The outline is sized at the floorplan stage from the synthesized netlist, so
that standard cells and macros cover 53% of the core at the first placement.
The standard-cell area counts every flop as its scan twin and every tied pin
with a tie cell of its own, since both appear before placement.

=============================== ============== ===========================
item                            figure         run
=============================== ============== ===========================
logic cells (buffers, ties out) 34,138         r22, floorplan database
registers                       5,908          r22, scan
tie cells, one per tied pin     8,335          r22, floorplan
cell area at first placement    0.702 mm2      r22, floorplan
macro area                      1.270 mm2      14 macros
core                            3.727 mm2      r22
utilization at first placement  52.9%          r22, global placement
=============================== ============== ===========================

The core is (0.702 + 1.270) / 0.53 = 3.72 mm2, which at 1.5:1 gives 1576.26 um
of height (417 rows of 3.78 um) and 2364.48 um of width (4,926 sites of 0.48
um). The die adds 10.08 um (21 sites) at the west and east and 7.56 um (two
rows) at the south and north.

Stacks
------

A way (702.83 x 136.97 um) takes a macro row of 37 placement rows (139.86 um).
A pair is an R0 way above an MX way, so both pin edges face the pin channel of
27 rows (102.06 um) between them, and one pair spans 37 + 27 + 37 = 101 rows
(381.78 um). Each way stands at the far end of its row span from the channel,
so the pin edges are 107.84 um apart and the MX way of one pair sits back to
back with the R0 way of the next. Three pairs take 303 rows from the top of the
core. The victim-pointer macro (419.95 x 136.97 um, R0, pins facing south)
takes a macro row of its own under the pairs, at the logic region's end of that
row. That leaves 417 - 303 - 37 = 77 rows (291.06 um) under each stack as a
south band, joined to the logic region.

Bank 0's stack starts at the core's west edge (x = 10.08 um). Bank 1's would
start at 2364.48 - 702.83 = 1661.65 um into the core, which is off the site
grid, so it is rounded down to 3,461 sites (1661.28 um, x = 1671.36 um) and
ends 0.37 um inside the core's east edge. From north to south, in die
coordinates:

========================= ====================== ==============================
band                      y (um)                 contents
========================= ====================== ==============================
way 0, R0                 1446.85 to 1583.82     against the north edge
pin channel 0             1339.01 to 1446.85     ways 0 and 1 face it
way 1, MX                 1202.04 to 1339.01
way 2, R0                 1065.07 to 1202.04     back to back with way 1
pin channel 1             957.23 to 1065.07      ways 2 and 3 face it
way 3, MX                 820.26 to 957.23
way 4, R0                 683.29 to 820.26
pin channel 2             575.45 to 683.29       ways 4 and 5 face it
way 5, MX                 438.48 to 575.45
victim pointer, R0        301.51 to 438.48       bank 0's at x 292.80 to
                                                 712.75, bank 1's at 1671.36
                                                 to 2091.31
south band                7.56 to 298.62         rows under the stack
========================= ====================== ==============================

Regions
-------

The logic region runs from bank 0's stack (x = 712.91 um) to bank 1's (x =
1671.36 um), 958.45 um wide, over the full height, which is 958.45 x 1576.26 =
1.511 mm2 and 1.490 mm2 of rows once the halos are cut. The pin channels hold
23 rows each (86.94 um), since the halos take the rest of the 107.84 um. The
parts of the victim-pointer rows beside the macros (272 um wide) hold rows too
but stay empty.

The densities are taken from the databases, with each cell counted in the
region that holds its centre.

=================== ============= ===================== =====================
region              rows          first placement       after repair on the
                                                        tree
=================== ============= ===================== =====================
logic region        1.490 mm2     39.4%                 51.1%
south band, west    0.202 mm2     9.1%                  11.8%
south band, east    0.202 mm2     18.6%                 24.0%
pin channels, west  0.061 mm2     18.4%, 35.3%, 32.1%   24.8%, 46.1%, 43.3%
                    each
pin channels, east  0.061 mm2     15.8%, 32.9%, 30.2%   22.4%, 44.2%, 40.5%
                    each
beside the victim   0.035 mm2     0%                    0.1%
pointers            each
all rows            2.331 mm2     32.5%                 41.5%
=================== ============= ===================== =====================

The figures of run r22 are taken after global placement (``5_gpl.odb``) and
after the repair on the tree (``8_repair.odb``). After repair the logic region
stands 1.1 points over the bar of 50% (Zojila-SF design review, FP3-2), while
the south bands stay far below it. The pin channels hold each way's read
capture and decode registers, the tie cells of the macro pins, repair buffers
and the first hold delay cells, 0.135 mm2 in the six after repair. Pin channels
0, at the north end, are the emptiest.

Keep-outs
---------

Rows are cut 10.08 um (21 sites) to either side of every macro and 7.56 um (two
rows) above and below it. Along each macro's pin edge a strip of four rows
(15.12 um) is limited to 50% density, 14 strips in all. It leaves room for the
delay cells that the macro inputs' hold needs and for the ECO, while the
read-capture flops can still stand next to the pins. In a pin channel the two
strips take about 8 of its 23 rows.

Pins
----

Over a macro, Metal1 to Metal4 are blocked, so a west or east pin's wire
crosses its stack on Metal5, about 700 um on one track. The power grid runs a
Metal5 strap every 8 um over the macros (see Power grid), so the floorplan puts
each such pin on a Metal5 track (0.42 um pitch) that keeps 0.6 um from every
strap, and between the macros from every rail's via stack, with at least 0.84
um between pins. Over a way row (about 326 tracks) the 17 straps leave 200 free
tracks, so at most 103 pins, and in every 16 um 22 of 38 tracks are free, room
for 12 pins.

=============================== ======= =======================================
ports                           edge    placement (run r22)
=============================== ======= =======================================
core channels (320)             west    ``req*``, ``snp*`` and ``ack*``, Metal5,
                                        spread evenly over the free tracks
                                        within 480 um of the core's middle (y
                                        318.36 to 1275.12 um), about 5.3 pins
                                        per 16 um, core 0 to the north
result lane 0 (40)              east    ``l2_res0_*``, Metal5, y 796.32 to
                                        942.48 um
result lane 1 (40)              east    ``l2_res1_*``, Metal5, y 648.90 to
                                        793.80 um
clock                           south   ``clk``, Metal2, x = 1192.32 um, the
                                        middle of the core
test and reset inputs (12)      south   ``scan_in``, ``scan_en``,
                                        ``test_mode`` and ``rst_n``, Metal2,
                                        west of ``clk``, 9.6 um apart (x
                                        1077.12 to 1182.72 um)
ring ports, chain outputs (29)  south   ``ring_clk``, ``ring_rst_n``,
                                        ``ring_*`` and ``scan_out``, Metal2,
                                        east of ``clk``, 9.6 um apart (x
                                        1201.92 to 1470.72 um)
=============================== ======= =======================================

Each core's 80 pins keep their request, snoop and ack pins together:

====== =================== =========
core   y (um)              span
====== =================== =========
0      1045.80 to 1275.12  229 um
1      817.74 to 1042.02   224 um
2      587.58 to 812.28    225 um
3      318.36 to 583.80    265 um
====== =================== =========

Core 3's span is the longest because it crosses the victim-pointer row, where
the rows beside the macro bring rail via stacks that take more tracks.

Port buffers and pin channels
-----------------------------

A pin's Metal5 wire crosses the stack whatever the placement does, so during
global placement the 400 west and east pins stand in at the stacks' inner
edges, and the die edge does not pull port logic into the pin channels. After
placement every switching port gets its own buffer. Twelve west outputs never
switch (``snp*_tag[3]`` and ``snp*_tag[4]`` at a tracker depth of 8, and
``snp*_type[1]``) and keep their tie cells. Each of the 400 port cells, 388
buffers and those 12 tie cells, is moved to where its pin's track meets the
logic region, 12 um east of bank 0's stack on the west and 22 um west of bank
1's on the east. After legalization they stand at x 713.8 to 735.4 um and
1640.2 to 1657.0 um, within 23 um of their pins' heights. A 700 um Metal5 wire
breaks the antenna ratio at its first gate, so every input that crosses a stack
gets an ``sg13g2_antennanp`` 4 um beside its buffer. That makes 174 diodes, 43
for each core and one for each ``l2_res*_ready``.

Inside a stack, each bank's read and write addresses and read enable reach all
three pin channels and the victim pointer. The global placement stage is meant
to give each channel's macro pins a buffer of their own at the channel's mouth,
so that these nets branch in the logic region rather than run over the ways
between channels. In run r22 the stage reports 35 nets and 144 buffers, but
none of those buffers is in the database, since the macro pins were not found
by name (STA-0363 for each pin). These nets were buffered by the placement's
own repair instead.

Power grid
----------

``VDDARRAY!`` of every macro joins ``VDD``, and ``VSS!`` joins ``VSS``.

========== ================================================================
layer      use
========== ================================================================
Metal1     0.44 um rails along every placement row
Metal5     2.0 um straps, east-west, over each macro, a VSS strap 3 um and a
           VDD strap 11 um above its lower edge and one every 8 um after,
           alternating, joined by Via4 to the macro's Metal4 supply columns
           (``VDD!`` in the lower 47 um of the macro, ``VDDARRAY!`` above
           it, ``VSS!`` full height)
TopMetal1  4.0 um straps, north-south, a VSS and VDD pair every 60 um (79
           straps), which are the block's supply pins
TopMetal2  nothing, it belongs to the chip
========== ================================================================

The rails and the Metal5 straps reach the TopMetal1 straps through via stacks.
The grid stage fails on an unconnected supply pin or on a ``check_power_grid``
error, and the placement stage checks the grid again once every cell stands on
a rail. Signals route on Metal2 to Metal5, and Metal1 is used only inside the
cells.

Scan
----

Every flop is replaced by its scan twin before the grid is built, since
``scan_replace`` fails on IHP once the grid exists. After global placement the
chains are stitched by location: the flops of each domain are walked in 40 um
horizontal stripes, east and west in turn, and the ``clk`` walk is cut into
eight equal chains (``scan_in[0..7]`` to ``scan_out[0..7]``, 731 or 732 flops
each). The 54 ``ring_clk`` flops form chain 8. The walk turns only on a stripe
that holds flops. Each synchronizer's first stage is followed in its chain by
its own second stage, so that no chain ends on a first stage and the chain adds
no foreign load to it.

Shift-mode port budgets
~~~~~~~~~~~~~~~~~~~~~~~

In shift mode both clocks run at 50 ns. We give the tester 20 ns, 40% of the
period, on every port in both directions, which leaves 30 ns inside for a chain
end that may stand anywhere on the die. In functional mode the scan ports take
3.0 ns on their chain's clock, like the core channels.

Clocking
--------

The ``clk`` trunk is built by hand up the middle of the logic region, and the
tree builder only adds the trees below its taps. A ``sg13g2_buf_16`` beside the
``clk`` pin drives two roots. ``clk_root_centre`` stands at the logic region's
centre and feeds ``clk_trunk_west`` and ``clk_trunk_east`` at a quarter and
three quarters of the region's width, and each of these feeds three taps up its
column, at a sixth, a half and five sixths of the core's height.
``clk_root_south`` stands halfway up the south bands and feeds one tap in the
middle of each band through ``clk_trunk_band_west`` and
``clk_trunk_band_east``. Every tap is three buffers below the entry buffer.
Every trunk buffer is a ``sg13g2_buf_16``, and the trunk nets have a rule of
double width and spacing on Metal3 to Metal5. Each register and clock gate goes
to its nearest tap by the planned positions.

The tree builder moves each tap toward the centre of the tree that it builds
below it, so the taps end 75 to 295 um from where the script puts them. The
west middle tap ends at the region's west edge and the band taps at the top of
their bands, under the victim pointers.

======================== ==================== ==================== ===== =======
buffer                   planned (um)         built, r22 (um)      sinks arrival
======================== ==================== ==================== ===== =======
``clk`` entry            1192.3, 9.6          1194.5, 13.2
``clk_root_centre``      1192.1, 795.7        1198.3, 799.5
``clk_trunk_west``       952.5, 795.7         958.3, 803.3
``clk_trunk_east``       1431.7, 795.7        1434.5, 795.7
``clk_root_south``       1192.1, 154.5        1198.3, 156.9
``clk_trunk_band_west``  776.8, 154.5         782.6, 153.1
``clk_trunk_band_east``  1607.5, 154.5        1613.5, 160.7
tap west, south          952.5, 270.3         1029.8, 361.0        394   0.973
tap west, middle         952.5, 795.7         729.4, 761.7         49    0.942
tap west, north          952.5, 1321.1        840.7, 1272.0        9     0.998
tap east, south          1431.7, 270.3        1482.0, 497.1        123   0.933
tap east, middle         1431.7, 795.7        1510.8, 799.5        115   0.902
tap east, north          1431.7, 1321.1       1542.5, 1275.8       6     0.986
tap band, west           361.5, 154.5         544.6, 274.1         19    0.769
tap band, east           2023.0, 154.5        1936.1, 270.3        29    0.802
======================== ==================== ==================== ===== =======

Planned positions are the points that the script gives, built ones the cell
centres after legalization. Arrivals are in ns at the tap's output. The sinks
are register clock pins and clock gates, 744 in all. From the entry buffer the
trunk reaches its farthest tap, the north tap of the west column, over 786 +
240 + 525 = 1,551 um as planned (1.55 mm) and over 790 + 244 + 586 = 1,620 um
between the built cells (1.62 mm).

The tree builder builds the tree below each tap and below every clock gate
(``sg13g2_buf_2`` to ``sg13g2_buf_16``, clusters of eight for the library's
fanout limit, a buffer every 200 um). Every clock gate that drives a single
buffer is moved next to it, since the gate (``sg13g2_slgcp_1``) comes in one
size only. Each branch whose registers all lie more than 0.55 ns before the
late end of the spread gets one ``sg13g2_buf_2`` ahead of it, pass by pass, and
a trim then moves the few latest branches one level up, never onto a gate's
output. Last, each macro's two clock pins get a ``sg13g2_buf_4`` of their own
at the pin edge, driven from the tree net nearby whose arrival plus 0.12 ns
comes nearest the registers' mean. ``ring_clk`` serves only the ring node. In
run r22 its entry buffer drives all 30 loads of its net directly, since the
tree builder skips a net that a buffer already drives (CTS-0105).

================================= =================== ==================
figure (slow corner, placed)      target              run r22
================================= =================== ==================
trunk arrival at the taps                             0.769 to 0.998 ns
``clk`` insertion, registers      at most 3.0 ns      1.614 to 2.190 ns
``clk`` skew, registers, macros   within 0.6 ns       0.576 ns
macro clock pins                  at the mean,        2.104 to 2.180 ns
                                  within 0.1 ns       (mean 2.017 ns)
clock slew at the sinks           about 0.23 ns       0.146 ns
``ring_clk`` insertion                                0.246 to 0.769 ns
clock gates moved                                     135
padding buffers, trim moves                           68, 8
================================= =================== ==================

The insertion figures are late arrivals and include the 5% late derate. With
the early derate on the earliest register, ``report_clock_latency`` gives a
window of 1.460 to 2.190 ns (0.729 ns). The macros come 0.087 to 0.163 ns after
the registers' mean, so the latest ones miss the aim by up to 63 ps. The mean
was read before the last legalization.

Placement
---------

Placement is timing-driven at a target density of 0.60, with the tie cells of
macro pins held beside their pins and the west and east pins at the stacks'
inner edges. Ports are then buffered and moved, ``repair_design`` runs with
gain buffering, the placement is legalized, and ``repair_timing`` repairs setup
on the legal placement. No unit is held in a region.

Issue loop
~~~~~~~~~~

The design review (FP3-1) asks for both banks' trackers, S stages, head
registers and the registers that S compares against to stand with the four
ingress queues in one cluster at the middle of the logic region, whose centre
is at (1192, 796) um. Left free, the placer puts them lower and spreads bank
0's tracker over half the height. Positions are the mean of each group's
registers, with the range that holds the middle 80% of them, after the repair
on the tree:

============================== ========== ============ ============ ==========
registers                      count      mean (um)    x range      y range
============================== ========== ============ ============ ==========
bank 0 tracker                 537        1082, 618    822 to 1366  193 to 1036
bank 1 tracker                 537        1305, 282    950 to 1605  147 to 416
bank 0 R stage (loaded by S)   42         1154, 749    1071 to 1247 639 to 869
bank 1 R stage                 42         1496, 337    1454 to 1529 132 to 461
ingress heads                  280        996, 567     722 to 1250  231 to 854
ingress queues                 408        890, 704     468 to 1274  189 to 1225
bank 0 E and M stages          419        949, 1008    798 to 1182  722 to 1228
bank 1 E and M stages          419        1554, 807    1460 to 1637 321 to 1202
result lane 0                  536        1326, 1000   1215 to 1440 869 to 1160
result lane 1                  536        1761, 160    1597 to 1946 68 to 249
============================== ========== ============ ============ ==========

Each bank's E and M stages stand on its own side of the region, as planned, and
the ring node and registers in the middle of the south edge. Bank 1's tracker
and R stage lie in the south-east quarter, and 165 of the 704 ingress registers
stand west of the region, in the west south band and pin channel 2. Result lane
1 sits in the east south band, 400 to 730 um below its pins.

The loop's endpoints are the ``A_ADDR``, ``A_MEN`` and ``A_REN`` pins of all 14
macros and the enables of the R, head and queue clock gates. The worst
``A_ADDR`` is at bank 0's way 0, the north end of the west stack, and the worst
enables are those of the ingress queue gates.

Placed timing
~~~~~~~~~~~~~

At the slow corner, with the functional SDC, scan flops, clock gates, OCV
derates and uncertainty (run r22):

================================ ============== ============== ==============
figure                           placed         on the tree    repaired on
                                                               the tree
================================ ============== ============== ==============
setup WNS, TNS                   +0.043 ns, 0   -0.206 ns,     +0.121 ns, 0
                                                -1.247 ns
hold WNS                         -0.108 ns      -0.698 ns      +0.029 ns
issue loop, ``A_ADDR``           +1.179 ns      +1.218 ns      +1.410 ns
issue loop, gate enables         +0.710 ns      -0.206 ns      +0.156 ns
================================ ============== ============== ==============

The floorplan check finds no data net across a stack and no bank register in
the other bank's stack. The nets that a bank's logic sends into two or more of
its own pin channels (85 after global placement) are counted apart, as they
branch in the logic region by design.

Earlier floorplans
------------------

Revision 1 (routed in runs r17 and r18) put both banks' rows across the whole
width, with the inner rows apart and the ingress and trackers in a centre band
between them. Over a macro no signal can run north-south, and a row of three
ways leaves only 256 um of gaps, so every wire between the centre band and a
bank channel detoured through them. The first routing (run r17) and sign-off
(run r18) read setup -4.65 ns, clock insertion 5.27 ns and skew 2.66 ns,
against -0.02 ns placed, and no repair could recover wire that the floorplan
forced.

Revision 2 (runs r19, r20) put both inner rows back to back, each bank's logic
in a channel between its own rows and the shared units in a 216 um spine along
the west edge. No data net had to cross a row, but the spine and the gaps were
the only north-south passages. Placed freely, 262 data nets crossed each inner
row and the global route overflowed on 4,847 edges, with setup at -4.080 ns on
its parasitics (run r20). Held in regions, the spine's own nets crossed its
middle 1,200 times and the route overflowed on 53,790 edges (run r19). Its
trunk of 2.11 mm reached the taps at 1.02 to 1.37 ns, with 0.666 ns of skew.

A trial of the stacks alone (run r21), with a simpler pin plan and no south
bands, cut the overflow after global placement from 4,479 to 1,351 edges and
the total negative slack on global-route parasitics from 1,252 ns to 24 ns.
What overflow remained lay where its pins crossed the west stack beside the
grid straps. The pins now stand on strap-free tracks.
