r23: first detailed route and sign-off of floorplan revision 3
==============================================================

``make gds`` on run r22's final build, then ``signoff run
signoff/zojila_sf.toml -j 8`` in full (commit 5ac5d7b, RTL 55ccf17, eight
threads). The route repair stage was left out of this run, since it failed
(below), so the final database is the detailed route as the router left it.

Detailed routing
----------------

The router reached zero violations in its ninth iteration, and two antenna
rounds (117 nets, then one) left none; the stage took 42 minutes. On
OpenRCX parasitics the routed layout read setup +0.036 ns and hold +0.002 ns
at the slow corner, with 6 slew, 15 capacitance and 12 fanout violations
(the antenna diodes count as loads there).

The route repair stage, a new OpenROAD session on the saved route, then
stopped twice. First the router rejected the wires that it had itself drawn
onto SRAM pins and ports::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(26.4, 1060.5)
    end=(26.525, 1062.31), layer Metal2 on net net498

Every one of the 58 nets named was a net to an SRAM or a port. With the
wires of all 4,825 such nets removed, the router started from 768,818
violations and was stopped. In the routing session itself the antenna
rounds reroute without this fault, so the repair now runs there (commit
142610e). An earlier try also showed that legalization moved 24,277 routed
cells for 31 repairs; only new and resized cells are legalized now.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, antenna, bench, parasitics,
       corners, grid, coverage, constrained, exceptions, sdc, crossings,
       macros, routing, mutants, lvs
     - pass
   * - clocks
     - every figure within its bar; the check fails only on the stale
       pending row of run r18
   * - slack
     - setup -0.305 ns (func, slow), 15 of 12,607 endpoints, 1.635 ns in
       all; worst ``g_bank[0].u_bank.r_valid`` to the gate enable of core
       2's queue 1
   * - electrical
     - 18 pins over 1.2 ns of slew (worst 1.706 ns at ``place21932/A``),
       25 SRAM ``A_DOUT`` pins over their 64 fF (worst 85.45 fF) at slow
   * - equiv, rtl
     - 26 SRAM clock pins differ from the netlist; with them, 8 registers
       and ``snp1_addr[0]`` differ from the RTL
   * - gatesim, power, ir
     - the final netlist fails the benches (``snoop 1111, expected 0000``),
       so no activity for power and IR drop
   * - drc
     - pass (29.6 minutes; density not checked, SRAMs as black boxes)

The SRAMs' clock buffers had been hung on any tree net whose arrival suited,
and 26 of the 28 clock pins landed below clock gates. The SRAMs then took
a gated clock, which the gate-level benches and the equivalence checks
catch. The macros now hang only on nets that buffers alone drive from the
entry (commit 9c441e6). The four-state reset check fails on the same
netlist (678 unknown samples, ``snoop xxxx``), and the scan-shift check
passes with its three bad netlists rejected.

The own physical checks, on copies of this layout's files: clock slew
passes (worst 0.247 ns of 44,948 readings, limit 0.5 ns), clock latency
passes (clk up to 2.046 ns, skew 0.555 ns, SRAM clock pins at +0.014 ns
from the register mean; ring_clk 0.952 ns, 0.056 ns), hold buffers take
0.86% of the cell area, and nothing stands on TopMetal2. The latency check
first read 0.722 ns of skew, because it took an antenna diode on a clock
net for a sink; it now takes only register and SRAM clock pins, and its bad
case is still rejected.

The verdict::

  SIGNOFF FAIL zojila_sf (not signed off): 21 passed; failed: gatesim,
  equiv, rtl, power, ir, clocks, record; open: slack, electrical

``record`` fails because the figures moved with the new floorplan (cell
area, hold slack) against ``runs/signoff.csv`` of run r18, which was not
renewed. Not run here: the ECO and the hand-off views of this layout.
