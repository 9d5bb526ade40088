r24: floorplan revision 3 rebuilt with ungated SRAM clocks
===========================================================

The clock stage and everything after it again, with the two faults of run
r23 fixed: the SRAMs' clock buffers hang only on tree nets that buffers
alone drive from the entry (commits 9c441e6 and 3069608), and the timing
repair on the extracted layout runs inside the detailed-routing session
(commit 142610e). RTL 55ccf17, eight threads, placement as in run r22.

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - setup WNS
     - TNS
     - hold WNS
     - other figures
   * - clock tree
     - -0.236 ns
     - -1.262 ns
     - -0.144 ns
     - clk registers 1.597 to 2.230 ns; SRAM clock pins 1.253 to 2.121 ns
       against a register mean of 1.983 ns, clock slew 0.243 ns
   * - repair on the tree
     - -0.005 ns
     - -0.005 ns
     - +0.021 ns
     - issue loop: ``A_ADDR`` +1.142 ns, gate enables +0.143 ns
   * - global route, before repair
     - -0.141 ns
     - -0.930 ns
     - -0.091 ns
     - 0 overflowing edges
   * - global route, after repair
     - -0.018 ns
     - -0.027 ns
     - +0.050 ns
     - 2 port-net pins at 1.79 ns of slew (``req1_addr[10]``), one SRAM
       ``B_DIN`` at 0.58 ns against 0.38 ns

With ungated nets only, the SRAM clock buffers find fewer candidates, and
the nearest ungated leaves are early: the SRAM clock pins now spread from
0.73 ns before the register mean to 0.14 ns after it, where run r22 had
them within 0.07 ns. A chain of balancing buffers ahead of each SRAM clock
buffer would bring them to the mean; it is not built yet.

The port nets are kept out of every timing repair (commit 7ddab14), so a
port buffer legalized away from its pin's track leaves the port's own drive
on the whole wire (1.79 ns above).

The first detailed route of this build stopped in its second antenna round,
where the router wanted a diode on a port net that the repairs may not
touch::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net req3_addr[22]

The port nets are now opened for the antenna rounds only (commit cda034b),
and the routing stage ran again: the router reached zero violations, two
antenna rounds left none, and the repair on the extracted layout read setup
+0.039 ns and hold +0.029 ns on OpenRCX parasitics before it, changed 25
cells and rerouted 53 nets in the same session, again to zero violations.

Sign-off (``signoff run --only`` without drc, lvs, bench, coverage,
mutants, goals and record, commit cda034b)::

  SIGNOFF FAIL zojila_sf (not signed off): 16 passed; failed: gatesim,
  equiv, rtl, power, ir; open: slack, electrical

equiv, rtl, gatesim, power and IR drop now pass on the ungated SRAM clocks;
they fail only because their pending rows of run r23 were still listed.
clocks passes. Setup reads -0.390 ns on 45 endpoints, the worst an ingress
head register to core 2's queue 1 gate enable on the issue loop, and 81
pins are over 1.2 ns of slew (worst 1.54 ns) with 23 SRAM ``A_DOUT`` pins
over 64 fF (worst 91.9 fF). DRC, LVS, the own checks, the ECO and the views
were not run on this layout.
