r30: clock edits and sizing on the extracted layout, straight port guides in the ECO
==================================================================================

Trial on a copy of run r29's global-route database (9_grt.odb), eight
threads as in the flow, then the route and final stages of the working tree
and a sign-off run of the slack, clocks, electrical and parasitics checks.
Run r29 had missed setup by 0.106 ns at one issue-loop gate enable and the
own clock latency check by 0.024 ns of skew.

Setup repair on the extracted layout
------------------------------------

The route stage's one repair round had read the worst endpoint at +0.034 ns,
and the same layout routed came to -0.106 ns. Repeating that repair on r29's
final database shows why. With every move allowed it resized one cell and
swapped pins on five, and read +0.036 ns, and OpenSTA then listed the swapped
nets as partly unannotated::

  Found 10 partially unannotated drivers.
   _37010_/Y
    _37033_/A
   _39126_/Y
    _39142_/A

A swapped pin is not in the SPEF, so its wire is timed as a lumped load at
the driver. On the failing path the swap on _39142_ (sg13g2_nand2_2, 66 fF)
alone read 24 ps faster. Restricted to sizing, the same repair resized six
cells and read +0.035 ns, with every net still annotated. The route stage now
repairs setup by sizing alone.

Clock edits on the routed arrivals
----------------------------------

The cts and repair stages place their padding and gate buffers on placement
estimates, which put gated registers up to 0.2 ns away from their routed
arrivals. Core 0's queue 1 registers read 2.102 ns at the repair stage, so
the gate's second buffer was refused (it would have passed the latest
register), and routed they came at 1.903 ns. The six earliest registers
(core 3's queue_valid, head_valid and req_ready in the west band, 1.475 ns)
set the skew alone; the next ones come at 1.524 ns.

The route stage now reads the routed arrivals before its repair. A leaf net
whose registers all lie more than 0.58 ns before the latest register gets a
sg13g2_buf_2 ahead of its driver, and an issue-loop gate whose enable is
short of 0.05 ns gets one ahead of its clock pin where its registers keep 0.3
ns of launch slack and stay 0.15 ns below the latest::

  clock edits: registers up to 2.098 ns, leaf nets below 1.518 ns get a buffer
  clock edits: buffer ahead of clkbuf_1_0__f_clk_tap_band_west_clock_regs
  clock edits: buffer ahead of clkbuf_1_1__f_clk_tap_band_west_clock_regs
  clock edits: gate g_core\[0\].u_ingress.g_queue\[1\].u_gate.u_cell at -0.110 ns clocked later, ...
  clock edits: gate g_core\[2\].u_ingress.g_queue\[1\].u_gate.u_cell at 0.004 ns stays, ... latest 1.981 ns
  [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 15 hold buffers.
  route repair 1: 47 cells added, resized or moved, 96 nets rerouted

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - r29
     - r30 trial
   * - extracted, before repair: setup WNS / TNS
     - -0.150 / -0.420 ns
     - -0.150 / -0.420 ns
   * - repair's own estimate after the round
     - +0.034 ns
     - +0.039 ns
   * - sign-off setup WNS / TNS
     - -0.106 / -0.106 ns
     - +0.010 / 0
   * - sign-off hold WNS (worst corner)
     - +0.029 ns
     - +0.029 ns
   * - core 0 queue 1 gate enable
     - -0.106 ns
     - above +0.051 ns
   * - worst issue-loop gate enable
     - -0.106 ns
     - +0.051 ns (core 2, queue 1)
   * - register insertion, own check (late derate)
     - 1.475 to 2.098 ns
     - 1.524 to 2.098 ns
   * - skew, own check
     - 0.624 ns
     - 0.575 ns
   * - core 3's band registers
     - 1.475 ns
     - 1.627 ns

The worst setup path is now a way's hit register in bank 1 (+0.010 ns). The
sign-off subset passed clocks, electrical and parasitics; slack passed every
item and failed only because signoff/pending still held its row. DRC, LVS,
antennas, IR, power and the function checks were not run on the trial; the
release build is their test.

Port nets in the ECO
--------------------

About 20 input port nets of run r29 ran round through a pin channel instead
of straight across their stack (ack0_tag[0]: 1,019 um for 740 um; req1_addr[4]
1,434 um for 739 um), which put 22 port-buffer inputs over the ECO's 0.8 ns.
The detours are already in the global route's guides, and the detailed
router follows them. Nothing blocks the pin's Metal5 track: routed alone,
ack0_tag[0] goes straight. The global router counts about 2 free Metal5
tracks per gcell row over the SRAMs where about 10 are free. Capacity maps
without signal demand show groups of three gcell columns in every row over
the SRAMs at 2 tracks against 10 or more elsewhere; without the grid straps
6 against 14; without the layer adjustments 8 against 17, an exact half. The
router halves a transition layer's capacity, and Metal5 counts as one because
TopVia1's pad is wider than its pitch allows. The halving falls where an
SRAM's Metal4 obstruction columns (3.9 um wide every 8.84 um) cross a gcell
edge; this reading comes from the measured capacities and the router's
public source, not from the installed build's code. With about 2.4 west
ports per gcell row, the router removed its overflow by detours (GRT-0101,
15 extra iterations).

Global routes from r29's repair database, counting input ports whose guides
leave their row:

.. list-table::
   :header-rows: 1

   * - setting
     - by over 20 um
     - by over 40 um
   * - as in the flow
     - 66
     - 45
   * - Metal5 adjustment 0
     - 57
     - 29
   * - Metal5 straps removed
     - 51
     - 22
   * - Metal5 adjustment -1.0
     - 16
     - 5
   * - Metal5 as the top layer
     - 156
     - 138

Negative adjustments put up to 24 wires per gcell on Metal5 in the pin
channels, which have 17 tracks, so none was taken. Instead the ECO gives each
port net that it routes again a guide along its pin's gcell row to its loads
(eco/port_guides.tcl). A first detailed-routing pass on r29's global route
with such guides for all 400 edge ports kept every input within 20 um of
its row (ack0_tag[0] 746 um, req1_addr[4] 743 um). The base flow keeps its
guides, since its data-net limit is 1.2 ns.
