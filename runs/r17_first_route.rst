r17: first routed layout
========================

``make route``, ``make final`` and ``make gds`` on run r16's tree, with the
clock gates moved beside their first buffer (RTL 55ccf17). Global routing
took 6 minutes, detailed routing with three antenna rounds 58 minutes on 10
threads, and the GDS merge 6 seconds.

Routing
-------

Global routing left 86 overflowing edges (Metal2 25, Metal3 12, Metal4 35,
Metal5 14). The detailed router cleared them::

  [INFO DRT-0199]   Number of violations = 27306.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 275.     (iteration 3)
  [INFO DRT-0199]   Number of violations = 0.       (iteration 7)

``check_antennas`` then found 173 nets; 400 diodes and two more rounds (3,
then 1 net) left none. Wire length is 4.93 m, 41% of it on Metal3. The design
area is 2,266,689 um2 (61% of the core) with 402 hold buffers and 401 diodes.

Timing
------

=========================================== =========== =========== ===========
figure (slow corner)                        r16, placed r17, global r17, routed
=========================================== =========== =========== ===========
setup WNS                                   0.113       -5.963      -3.790
setup TNS                                   0.000       -2430.7     -1327.4
hold WNS                                    0.036       -2.815      -1.423
data pins over the 1.2 ns slew limit                    many        296
=========================================== =========== =========== ===========

The routed figures are from OpenRCX with the platform's rules in
``flow/final.tcl``; the sign-off run extracts again.

Cause
-----

The placement estimate routes every net straight across the macros, but
only the row gaps let a wire through on Metal2 and Metal4. A net from the
centre band to a bank's channel can grow by hundreds of microns. Two kinds
of nets suffer:

- Data nets across a row, such as the victim pointers' addresses (bank 1's
  ``B_ADDR[2]`` at 2.84 ns of slew) and the ingress heads, were buffered for
  the short estimate and now drive long detours (slews up to 3.06 ns).
- Clock nets of the H-tree and of gated groups that straddle a row, such as
  ``clkbuf_2_2_0_clk_regs`` (0.434 pF, 0.82 ns of wire delay) and bank 1's
  tracker slots, whose registers were placed on both sides of bank 1's
  inner row. The skew they add gives the hold misses and part of the setup
  misses.

No repair ran after the tree. A trial of ``repair_design`` on global-route
parasitics took 24 s and brought the global-route setup estimate from
-5.963 to -3.945 ns; hold stayed at -2.825 ns, a clock-skew miss that no
data repair should chase.

Trials after the run
--------------------

Two trials on copies of the databases, neither kept in the flow:

- ``repair_design`` and ``repair_timing -setup`` on the extracted final
  layout, without rerouting, took about 80 s and moved setup from -3.790 to
  -2.188 ns; 158 pins stayed over their slew or capacitance limit and hold
  stayed at -1.423 ns.
- An inclusive fence for both trackers, applied after placement and
  legalized by ``detailed_placement``, failed with DPL-0017 even with a
  maximum displacement of 396 rows, as the same fence had stopped global
  placement (run r15).

Next
----

- Repair on global-route parasitics, and on the extracted layout as a
  scripted stage.
- Keep each gated group and each tracker on one side of a macro row, and
  route the clock on upper layers with a non-default rule, so that the tree
  built on the estimate is the tree that is routed.
