r22: floorplan revision 3 built, through global routing
========================================================

The third floorplan (Zojila-SF floorplan and clocking) in the flow, RTL
55ccf17, eight threads: each bank's seven SRAMs in a
stack at its die edge, three pairs of ways around pin channels of 27 rows,
the victim pointer in a row under them, one logic region over the full
height between the stacks and a south band under each stack. The west and
east pins stand on Metal5 tracks that miss the grid's straps, so their wires
cross the stacks straight. This record covers the first build of the
floorplan, the faults that it and the builds after it showed, and the final
build up to global routing.

.. image:: placement_r22.png
   :width: 600

The repaired placement of the final build (``8_repair.odb``).

First build
-----------

Placed, the first build met setup (+0.043 ns), but the placement's
congestion estimate (10 iterations, 30% of every layer held back) overflowed
on 8,128 edges, all of them over the west stack. Three causes were found.

The west pins at the die edge pulled the snoop ports and the ingress
registers into the pin channels, so their nets ran from the channel out to
the logic region and back across the stack::

  net28523  output28533 (sg13g2_buf_4) A  724.8 1152.9
            g_snoop[0].u_snoop_out.snp_addr[4] Q  77.76 1024.38

During global placement the west and east pins now stand in at the stacks'
inner edges, and go back to the die edge after it. The estimate fell to
3,319 edges.

The global router gave Metal5 no capacity over the SRAMs, although their
obstructions stop at Metal4. Every overflowing horizontal edge over a
macro read ``capacity:0``, at every offset between the grid's straps.
Removing the grid's Metal5 straps changed Metal5's resource only from
545,552 to 549,839, so the straps were not the cause. With TopMetal1 added
as the top routing layer at no capacity, Metal5's resource rose to 639,736
and its overflow (no congestion iterations) fell from 4,053 to 117 edges.
The router treats the layer above a macro's top obstruction as blocked when
it is the top routing layer. Global routing and the route repair now use
``flow/routing_layers.tcl``, and detailed routing stays on Metal2 to Metal5.
With the flow's 30 iterations and adjustments, the first build's placement
then routed globally with 10 overflowing edges and read -0.204 ns of setup
on global-route parasitics (ideal clocks).

The broadcast read and write addresses reached the ways of several pin
channels from one buffer, so their wires ran over the ways between::

  net22169  place22169 (sg13g2_buf_16) X  353.76 986.58
            ways 0 to 3, A_ADDR[5], in two pin channels

After repair on global-route parasitics (setup +0.014 ns, hold +0.050 ns)
these nets left the SRAM address pins at up to 0.89 ns of slew against
their 0.38 ns limit. Each channel's pins of such a net now get a buffer of
their own at the channel's mouth before global placement. The first
version of that step inserted nothing, since ``get_pins`` found no pin in a
list of escaped names; pins are now looked up one at a time, and clock pins
are left to the tree (34 nets, 136 buffers).

The clock tree of the first build put the registers at 1.614 to 2.190 ns
and the macros at 2.104 to 2.180 ns against a register mean of 2.017 ns.
The macros' buffers hung at their pins loaded the small leaf buffer above
them with 360 um of wire. ``ring_clk`` got no tree: the tree builder skips
a net that one of our buffers drives (CTS-0105), and the entry buffer drove
30 registers against the fanout limit of 8.

Later builds
------------

Three more faults showed in the builds that followed, each at its stage:

- Timing-driven global placement removed all 136 channel buffers with its
  own buffering, and when kept they were placed mid-channel behind one
  driver, which again reached four channels (``A_ADDR[4]`` of bank 1's
  ways 0 to 3 at 1.63 ns of slew against 0.38 ns after repair at global
  route). The buffers now stand fixed at the channels' mouths during global
  placement and their output nets are kept from buffer removal.
- Hold repair at global route put a delay cell on the input port net of
  ``req2_addr[21]``; legalized far from the port buffer, it drove the
  700 um wire at 2.0 ns of slew and setup read -0.744 ns::

    0.530  0.447  5.486 ^ req2_addr[21] (in)
    1.999  1.983  7.469 ^ hold33409/X (sg13g2_dlygate4sd3_1)

  Port nets are kept out of every repair from the tree on.
- A macro's clock buffer took a tree driver in the next pin channel and
  routed 1.1 mm round the way row between, 0.50 ns of slew at the SRAM
  clock pins (limit 0.38 ns), even as a ``sg13g2_buf_16``. The driver must
  now stand in the logic region or in the macro's own pin channel.

In one try the tree builder's taps were held in place: register skew rose
to 0.94 ns against 0.58 ns with the taps free, so they stay free. In another,
a padding buffer placed on its driver was legalized 340 um away and made
240 ingress-queue registers 0.3 ns late; the padding passes are now
legalized before they are measured.

Final build
-----------

Flow of commit cedbc70, eight threads.

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - setup WNS
     - TNS
     - hold WNS
     - other figures
   * - floorplan
     -
     -
     -
     - logic region 958.45 um wide, pin channels 102.06 um between pin
       edges, south bands 291.06 um
   * - global placement
     -
     -
     -
     - 34 nets split at the pin channels' mouths, 136 buffers
   * - placement
     - -0.042 ns
     - -0.145 ns
     - -0.140 ns
     - 400 port buffers at the stacks' inner edges, 174 antenna diodes;
       routing overflow 202 in the congestion estimate
   * - clock tree
     - -0.236 ns
     - -1.269 ns
     - -0.233 ns
     - clk registers 1.597 to 2.230 ns, macros 1.913 to 2.052 ns (mean
       1.983 ns), taps 0.794 to 0.997 ns, clock slew 0.131 ns; ring_clk
       0.855 to 0.926 ns; 55 padding buffers, 39 branches moved up
   * - repair on the tree
     - +0.005 ns
     - 0
     - +0.033 ns
     - issue loop: ``A_ADDR`` +1.604 ns, gate enables +0.143 ns
   * - global route, before repair
     - -0.188 ns
     - -1.029 ns
     - -0.126 ns
     - 0 overflowing edges
   * - global route, after repair
     - +0.002 ns
     - 0
     - +0.050 ns
     - no slew, capacitance or fanout violation; issue loop ``A_ADDR``
       +1.310 ns, gate enables +0.002 ns

The register skew of 0.633 ns on the placement estimate is over the 0.6 ns
target, and the macros come up to 0.07 ns before the register mean, where
the plan asks for none early. The issue-loop cluster of FP3-1 was not
placed as a group; the loop meets timing where the timing-driven placer
left it. Detailed routing and sign-off follow in run r23.
