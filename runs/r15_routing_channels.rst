r15: routing channels across the macro rows
===========================================

RTL 55ccf17 moves the result lanes' entry clock gates off ``l2_res_ready``
(run r14's worst path). The run placed it again with two attempts at the
global-route overflow that r11 left, 899 edges.

Cause
-----

The overflow report of r11 puts 673 of the 899 edges on vertical routing
over the macros, where Metal2 and Metal4 are blocked and Metal5 runs
east-west, so the capacity is zero. The rest sit in the inner gaps of bank
1's inner row, at 20 to 23 tracks used of 20 per GCell. About 450 nets cross
that row, and bank 1's tracker was placed half in the centre band and half
in bank 1's channel (291 and 278 of its pins on the crossing nets).

Tracker fence
-------------

An inclusive region for both trackers in the west of the centre band stopped
the timing-driven global placement in its first resizing pass::

  [CRITICAL RSZ-2008] buffering pin fanout14025/X: wire step options empty

It failed the same way as an exclusive region and with
``-keep_resize_below_overflow 0``. Placement without timing is not an option
(r05), so the fence was dropped.

Inner gaps without cells
------------------------

The floorplan now puts a hard placement blockage between the macros of every
row, so the inner gaps carry wires only. After detailed placement the
estimate (30% of every layer held back) falls from 899 to 795 edges, and the
crossing nets of bank 1's tracker drop from 569 pins to 42.

======================== =============== ===============
figure                   r11             r15
======================== =============== ===============
setup WNS, TNS (ideal)   -0.020, -0.097  -0.054, -0.118
hold WNS (ideal)         -0.229          -0.192
overflow after placement 899             795
======================== =============== ===============

Layer adjustments
-----------------

Only Metal2 and Metal4 run north-south. On the database repaired after the
clock tree (``8_repair.odb``) two global routes with 30 congestion
iterations were compared:

================================================== ========
held back                                          overflow
================================================== ========
30% on Metal2 to Metal5                            1,530
30% on Metal2 and Metal3, 15% on Metal4 and Metal5 97
================================================== ========

The second setting went into ``flow/route_global.tcl``; the first global
route of the flow with it left 65 edges (Metal2 25, Metal3 11, Metal4 21,
Metal5 8). Those are left to the detailed router. Metal4 is 11% used
overall, so the smaller reserve on it costs the detailed router little.

Not done: the victim-pointer macros face the centre band while their logic
runs in the channels, so their address and data nets also cross the inner
rows. Moving or turning them was not tried.
