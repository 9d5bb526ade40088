Zojila-SF integration notes
===========================

``zojila_sf`` is delivered as one hard block for IHP SG13G2, in two revisions.
The base revision is signed off with 40 ps hold uncertainty and a 1.2 ns data
transition limit. The ECO revision is the same routed block with standard cells
added, resized or moved, and is signed off with 60 ps and 0.8 ns. Both have
the same outline, pins, macros, clock tree and grid, so either can be placed
in the same spot of the chip. The block is hardened with ``TRACKER_DEPTH`` 8,
which the ``CONFIG`` register reads back. Ports, protocols and registers are
given in the Zojila-SF interface. This document collects what the chip needs
around the block.

The figures below come from run r48, the build of release 1.2, in which both
revisions are signed off. Release 1.2 recovers power after release 1.1 at the
same function, speed, outline and pins, and its clock tree arcs lie within
0.05 ns of release 1.1's at every corner, so it takes release 1.1's place in
the chip without a change to the chip's tree. Where the ECO revision differs,
both are given.

The Zojila-SF interface describes the RTL from commit 3e5173b on, which is laid
out (run r57) but neither signed off nor released. Release 1.2 differs from it
in three ways that a chip can see. Its fairness reservation follows the slot's
order, so two cores that keep allocating into one full set can lock a third
core out of that set. A reservation stays while its core's share is 0, so a
share must not be written to 0 while that core has a request waiting. An
``INJ_CTRL`` write that lands in the cycle of an earlier arm's flip, or in the
next one, can be lost, so the injection should be armed only once the previous
arm reads back clear.

Clocks
------

======== =========== ==========================================================
clock    frequency   use
======== =========== ==========================================================
clk      133.3 MHz   the whole filter, twice the 66.7 MHz SDRAM clock
ring_clk 25 MHz      the ring node only, asynchronous to ``clk``
both     20 MHz      scan shift (mode ``shift``)
======== =========== ==========================================================

Both clock trees are inside the block. The core cluster and the L2 controller
exchange single-cycle transfers with the block, and no delay is added at the
top level to balance them, so the chip's tree must bring ``clk`` to the
block's pin early enough that the block's registers switch together with
those of the cores and of L2. The block's insertion delay, from the pin to the
clock pins of its registers and macros, is given in each Liberty model as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pin. The
specification's limits are 3.0 ns of insertion and 0.6 ns of skew at the slow
corner.

============ ========= ============== ============== ==================
clock        corner    earliest (ns)  latest (ns)    register mean (ns)
============ ========= ============== ============== ==================
``clk``      slow      1.393          1.918          1.796
``clk``      typical   0.895          1.256          1.147
``clk``      fast      0.607          0.869          0.774
``ring_clk`` slow      0.630          0.710          0.854
``ring_clk`` typical   0.401          0.454          0.544
``ring_clk`` fast      0.280          0.309          0.364
============ ========= ============== ============== ==================

The earliest and latest figures are the rising-edge clock tree arcs of the
Liberty models, which carry no derate. The register mean is the sign-off's
mean clock arrival at the block's registers, from which the port budgets
count. It includes the 5% late derate and the port's driving cell, both of
which the models leave out, so for ``ring_clk`` it lies above the model's
latest arc. All figures start at the pin, so the chip's own clock driver
comes on top of them. The table gives the base revision, and the ECO
revision's tree arcs lie within 8 ps of it (``clk`` 1.395 to 1.914 ns at the
slow corner). The block's own clock latency check reads ``clk`` at 1.547 to
2.100 ns at the slow corner with the late derate, a skew of 0.552 ns against
the specification's 0.6 ns, and the SRAM clock pins 0.038 ns before the
registers' mean.

Against release 1.1 (run r33), the ``clk`` arcs moved by +0.026 and +0.004
ns at the slow corner, +0.031 and +0.002 ns at the typical one and +0.015
and -0.003 ns at the fast one, and the register mean by +0.021, 0.000 and
-0.012 ns. ``make check-views-handoff`` holds every ``clk`` arc of both
revisions within 0.05 ns of release 1.1's. The ``ring_clk`` arcs are not
held to release 1.1's and came up to 0.045 ns later (slow, 0.606 to 0.665 ns
in release 1.1). Every ``ring_clk`` port has 16 ns of budget, so the move
is far inside it.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers. The
delivered SDC gives it as ``-reference_pin`` on the clock pin of the register
nearest that mean. Every input is driven by an sg13g2_buf_2 and every output
drives 25 fF.

=================================== ======== =============== ===============
ports                               clock    input (ns)      output (ns)
=================================== ======== =============== ===============
request, snoop and ack channels     clk      0.0 to 3.0      0.0 to 3.0
result lanes                        clk      0.0 to 3.75     0.0 to 3.75
``ring_in_*``, ``ring_out_*``       ring_clk 0.0 to 16.0     0.0 to 16.0
``scan_in[7:0]``, ``scan_out[7:0]`` clk      0.0 to 3.0      0.0 to 3.0
``scan_in[8]``, ``scan_out[8]``     ring_clk 0.0 to 3.0      0.0 to 3.0
every port, mode ``shift``          its own  0.0 to 20.0     0.0 to 20.0
=================================== ======== =============== ===============

The first figure is the hold (minimum) delay outside the block and the second
the setup (maximum) delay. In mode ``func``, ``test_mode`` and ``scan_en`` are
held low. ``rst_n`` and ``ring_rst_n`` are asynchronous and have no budget at
the pin, since the block releases them through its own synchronizers. Inside
the block the path from each to its registers is bounded to 7.5 ns.

Pins
----

The signal pins are 0.28 um wide and 0.8 um deep. On the west and east edges
they are on Metal5, each on a track clear of the block's Metal5 supply straps
and at least 0.84 um from the next, so their spacing is not regular. On the
south edge they are on Metal2 at a pitch of 9.6 um. The north edge has no
pins. Positions are pin centres along the edge, measured from the die's
south-west corner.

================================================== ====== ====== ==== ===================
interface                                          edge   layer  pins span (um)
================================================== ====== ====== ==== ===================
core 0 (``req0``, ``snp0``, ``ack0``)              west   Metal5 80   1045.80 to 1275.54
core 1                                             west   Metal5 80   817.74 to 1044.12
core 2                                             west   Metal5 80   587.58 to 816.06
core 3                                             west   Metal5 80   320.46 to 584.64
result lane 0                                      east   Metal5 40   800.10 to 945.00
result lane 1                                      east   Metal5 40   648.90 to 794.22
``scan_in``, ``scan_en``, ``test_mode``, ``rst_n`` south  Metal2 12   1077.12 to 1182.72
``clk``, ``ring_clk``, ``ring_rst_n``              south  Metal2 3    1192.32 to 1211.52
``ring_in_*``, ``ring_out_*``                      south  Metal2 18   1221.12 to 1384.32
``scan_out``                                       south  Metal2 9    1393.92 to 1470.72
================================================== ====== ====== ==== ===================

Within each core the ack pins are southmost, then the snoop and the request
pins. The table gives the third floorplan as placed in run r22 (Zojila-SF
floorplan and clocking, Pins), and the LEF view gives the exact positions.
``clk`` enters at the middle of the south edge, right below the block's clock
trunk, and ``ring_clk`` one pin to its east.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south over the
whole height of the block. They are 4.0 um wide and repeat every 60 um, the ``VSS``
straps from x = 28.08 um and the ``VDD`` straps from x = 36.08 um (40 of ``VSS`` and 39
of ``VDD``). Inside the block, Metal1 rails follow the rows and Metal5 straps cross the
SRAMs. Signals are routed on Metal2 to Metal5, and Metal1 is used only inside the cells.
Nothing is drawn on TopMetal2, which belongs to the chip. The chip connects its
TopMetal2 grid down to the TopMetal1 straps, and its own straps over the block must keep
5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for
over 50 um (the kit's TM2.bR).

The block is signed off for a static drop of at most 3% on each rail, measured
from its TopMetal1 pins. The chip's grid drop down to those pins adds to it,
so the chip's own IR budget must leave 3% per rail to the block.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are active low, asserted asynchronously and released inside the block
through its own synchronizers, so the chip may drive them from any source. Each
must stay low for at least 160 ns, which is four ``ring_clk`` periods or 21.3
``clk`` periods, so that the other domain sees it through its synchronizer.

``rst_n`` must be asserted together with the reset of the four L1 caches and
the reset of the L2 controller's side of both result lanes. A ``clk`` reset
forgets every tracked line and every release beat still owed, so a core or L2
that kept its state would hold lines the filter no longer knows. ``ring_rst_n``
may be asserted alone. It drops a ring access in progress and keeps the
registers. After ``rst_n`` rises the block clears its memories for 256 cycles
and keeps ``req*_ready`` low until then. The Zojila-SF interface, Reset, gives
the full behaviour.

With ``test_mode`` high the synchronizers pass the reset pins straight through,
so the tester must release each reset clear of its clock's rising edge.

Register ring
-------------

The block is one node of the chip's byte-serial register ring, on
``ring_clk``. A packet has four bytes on consecutive cycles. A packet for this
node (node field equal to ``RING_NODE_ID``, 1 by default) is taken off the
ring and answered with a response packet. Every other byte passes to
``ring_out`` one cycle later. The ring master must keep one packet on the
ring at a time and wait for its response. A response with ``done`` low means
that nothing was read or written, because the ``clk`` domain was in reset or
had left it in the last four ``ring_clk`` cycles. Such an access can simply be
sent again. A packet must not start in the first two ``ring_clk`` cycles after
``ring_rst_n`` rises. The
register map and the packet format are in the Zojila-SF interface, Register
ring.

Rules for the cores and L2
--------------------------

The filter stays inclusive only if the chip keeps the rules in the Zojila-SF
interface, Rules for the cores and Rules for L2. In short, every core must:

- acknowledge every snoop, without waiting for any of its own requests;
- on a snoop of either type, pass dirty data of the line to L2 on its own
  write-back path, outside this block, and acknowledge only once L2 has taken
  it, since a plain invalidate can also find the line dirty;
- send a write back request only after L2 has taken its data;
- acknowledge at once a snoop for a line that it has requested, and discard
  the fill or grant for that request when it arrives;
- send evict clean or write back for every line that it drops.

L2 must:

- handle the beats of each lane in the order in which they leave it, and take
  beats from both lanes, since a lane that is never drained stops its bank;
- not return a fill to a core before it has seen the result beat with
  ``release`` high for that request;
- snoop the cores in a beat's mask before it sends the fill, and read the fill
  data when it sends it;
- not act on an allocating beat of a line whose previous fill has not yet
  reached its core.

Test
----

Every flip-flop is a scan flip-flop. The chains are stitched by the flow after
placement, so ``scan_out`` is tied low in the RTL and driven only in the
netlist.

=================== ==============================================================
port                use
=================== ==============================================================
``scan_in[7:0]``    chains 0 to 7, on ``clk``
``scan_in[8]``      chain 8, on ``ring_clk``
``scan_out[8:0]``   chain outputs, in the same order
``scan_en``         shift enable, also the test enable of every clock gate
``test_mode``       passes ``rst_n`` and ``ring_rst_n`` straight to the flip-flops
=================== ==============================================================

========== ============== ============ ==========================================
mode       ``test_mode``  ``scan_en``  clocks
========== ============== ============ ==========================================
``func``   0              0            ``clk`` 133.3 MHz, ``ring_clk`` 25 MHz
``shift``  1              1            both at 20 MHz
========== ============== ============ ==========================================

Only these two modes are signed off. Capture cycles run with ``scan_en`` low at
the shift rate, which is slower than the functional clocks on the same tree.

Hand-off views
--------------

``make views`` writes the views of every revision into
``build/views/<revision>/``. ``make views-base`` takes the base layout
(``FINAL_ODB``, ``FINAL_GDS`` and ``FINAL_V``, by default the flow's
``build/zojila_sf/final.*``), and ``make views-eco`` takes the ECO layout in
``ECO_BUILD`` (``build/zojila_sf/eco``). ``make signoff`` runs both after
the sign-off of each revision. Neither target runs the flow: each takes the
layout as it was built, and stops when an input is missing. Each OpenROAD
session uses two threads, so ``make -j2 views`` writes two timing models at
once within four cores.

============================= ===========================================================
file                          contents
============================= ===========================================================
``zojila_sf.gds``             the routed block, merged with the cells' and SRAMs' layouts
``zojila_sf.lef``             abstract with the outline, the signal pins, ``VDD`` and ``VSS``
                              on TopMetal1, and Metal1 to TopMetal1 blocked over the
                              whole outline
``zojila_sf.v``               gate netlist, scan stitched, without fillers or supply ports
``zojila_sf_<corner>.spef``   parasitics at the slow, typical and fast corner
``zojila_sf_<corner>.lib``    timing model at the slow, typical and fast corner
``zojila_sf_func.sdc``        constraints of mode ``func``
``zojila_sf_shift.sdc``       constraints of mode ``shift``
============================= ===========================================================

=================== ============================== =============================== ===========
corner              standard cells                 SRAMs                           capacitance
=================== ============================== =============================== ===========
``slow_1p08V_125C`` sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_*_slow_1p08V_125C x1.12
``typ_1p20V_25C``   sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_*_typ_1p20V_25C   x1.0
``fast_1p32V_m40C`` sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_*_fast_1p32V_m55C x0.88
=================== ============================== =============================== ===========

The kit gives one set of OpenRCX rules, at nominal. The layout is extracted
once with it. The typical SPEF is that extraction, and the slow and fast SPEF
scale its ground and coupling capacitance by 1.12 and 0.88, as the sign-off
does. Resistance stays at nominal at every corner.

Each timing model is written by OpenROAD's ``write_timing_model`` in a session
that loads only its own corner's libraries and SPEF, since with several
corners loaded the fast model takes the slow corner's delays. The models are
made from the functional constraints without the port driving cell, which the
tool would otherwise add into every arc (about 83 ps on the ``clk`` tree at
the slow corner). A model carries no on-chip variation derate and no clock
uncertainty, so the chip applies its own. Setup and hold are single values
taken at an ideal input edge. Clock-to-output delays are tables over the
output load. ``test_mode`` and ``scan_en`` have no arcs, since the functional
mode holds them low, the resets have no hold arc, and the outputs that the
configuration holds constant (``snp*_tag[4:3]`` and ``snp*_type[1]``) have no
clock-to-output arc. ``VDD`` and ``VSS`` appear as input pins without arcs.
Scan paths are not in the models.

The SDC of each mode is written with ``write_sdc`` after the mode's own
constraints were read on the final layout at the slow and fast corners. The
project's procedures that find the clock arrival are resolved, so the file
needs nothing but a timer. It is read back in a session without those
procedures and must give the same setup and hold slack as the original.

``make views`` reads back what it writes. The LEF must give the layout's
outline and every pin on its layers. The three timing models must agree on
their pins, and every clock-to-output and clock tree delay must fall by at
least 10% from slow to typical and from typical to fast.

Revisions
---------

=============================== ============================== ===============================
item                            base                           ECO
=============================== ============================== ===============================
hold uncertainty                40 ps                          60 ps
data transition limit           1.2 ns                         0.8 ns
setup uncertainty               225 ps                         225 ps
clock transition limit          0.5 ns                         0.5 ns
standard cells                  as routed                      at most 4% of instances added,
                                                               resized or moved
constraints                     ``flow/zojila_sf_<mode>.sdc``  ``eco/zojila_sf_eco_<mode>.sdc``
views                           ``build/views/base``           ``build/views/eco``
=============================== ============================== ===============================

Pins, outline, SRAMs, clock tree and grid are the same in both revisions, so
the LEF views are interchangeable. The netlists, parasitics and timing models
differ, and each revision is handed off with its own. In the release build
the ECO revision adds 293 cells (46 delay cells and 247 buffers) and 3
antenna diodes, resizes 103 and moves 76, 0.825% of the base's 57,181 by the
sign-off's count. The clock-to-output delays that ``make views`` samples at
seven ports differ from the base's by at most 27 ps. Both revisions of that
build are signed off (ECO setup +0.040 ns, hold +0.045 ns).
