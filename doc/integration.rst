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

Clocks
------

======== =========== ==========================================================
clock    frequency   use
======== =========== ==========================================================
clk      133.3 MHz   the whole filter, twice the 66.7 MHz SDRAM clock
ring_clk 25 MHz      the ring node only, asynchronous to ``clk``
both     20 MHz      scan shift (mode ``shift``)
======== =========== ==========================================================

The core cluster and the L2 controller exchange single-cycle transfers with the
block, and no delay is added at the top level to balance them. The block's
clock insertion delay is at most 3.0 ns at the slow corner, with its own skew
within 0.6 ns, and the Liberty view gives the figure of each corner. The chip's
tree must bring ``clk`` to the block's pin early enough that its registers sit
at the same arrival as those of the cores and of L2. The port budgets assume it
(3.0 ns outside on the core channels, 3.75 ns on the result lanes and 16 ns on
the ring, with an sg13g2_buf_2 driver and 25 fF load at each port).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are active low, asserted asynchronously and released inside the block
through its own synchronizers, so the chip may drive them from any source. Each
must stay low for at least 160 ns, which is four ``ring_clk`` periods or 22
``clk`` periods, so that the other domain sees it through its synchronizer.

``rst_n`` must be asserted together with the reset of the four L1 caches and
the reset of the L2 controller's side of both result lanes. A ``clk`` reset
forgets every tracked line and every release beat still owed, so a core or L2
that kept its state would hold lines the filter no longer knows. ``ring_rst_n``
may be asserted alone. It drops a ring access in progress and keeps the
registers. After ``rst_n`` rises the block clears its memories for 256 cycles
and keeps ``req*_ready`` low until then. The Zojila-SF interface, Reset, gives
the full behaviour.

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

Pins
----

======== ============================================================= =========
edge     pins                                                          count
======== ============================================================= =========
west     request, snoop and ack channels, grouped by core with core 0  320
         to the north, all beside the centre band
east     result lane 0 beside bank 0's channel, lane 1 beside bank 1's 80
south    ring, ``clk``, ``ring_clk``, both resets, ``test_mode``,          42
         ``scan_en``, ``scan_in`` and ``scan_out``
======== ============================================================= =========

The exact positions and layers are in the LEF view, and the reasons for them in
Zojila-SF floorplan and clocking. The north edge has no pins.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``), which run
north to south over the whole block. Signals use Metal1 to Metal5, and the
internal grid uses Metal5 and TopMetal1. Nothing is drawn on TopMetal2, which
belongs to the chip. The chip connects its TopMetal2 grid down to the
TopMetal1 straps, and its own straps over the block must keep 5 um between
TopMetal2 lines where one is wider than 5 um and they run side by side for over
50 um (the kit's TM2.bR).

The block is signed off for a static drop of at most 3% on each rail, measured
from its TopMetal1 pins. The chip's grid drop down to those pins adds to it,
so the chip's own IR budget must leave 3% per rail to the block.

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

Each revision is delivered with the following views, built by the Makefile
from a clean checkout and signed off against the same limits. The flow has
reached placement (run r11). The clock tree, routing, the ECO, the hand-off
build and its sign-off have not been run yet, so no view exists yet.

================ ==================================================================
view             contents
================ ==================================================================
GDS              the routed block with its 14 SRAM macros
LEF              abstract with pins, obstructions and the TopMetal1 supply pins
Liberty          timing model at the slow, typical and fast corners
netlist          Verilog of the routed block, with scan stitched
SPEF             parasitics of the routed block, one file per corner
SDC              constraints of the ``func`` and ``shift`` modes
================ ==================================================================
