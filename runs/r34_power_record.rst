r34: power record of release 1.1, and the first clock tree trials
==================================================================

Release 1.1 (run r33) reads 100.26 mW at the typical corner with the
workload's activity, in both revisions. The goal of the power recovery is at
least 15% less, at most 85.2 mW, at the same function, speed, outline and
hand-off clock. This record takes the power apart, from the sign-off's own
figures and from ``make power-report`` (``flow/power_report.tcl``), which
reads a database with the activity of the last sign-off's workload run. On
release 1.1's final database with the sign-off's extraction the report reads
100.1 mW, so it stands in for the sign-off between runs. It then compares
clock tree variants built from release 1.1's placement.

Where the power goes
--------------------

The sign-off's classes (run r33, base revision):

.. list-table::
   :header-rows: 1

   * - class
     - mW
     - share
   * - SRAMs (12 ways 37.37, 2 victim pointers 3.02)
     - 40.39
     - 40.3%
   * - clock network (tree buffers, clock gates, clock nets)
     - 25.35
     - 25.3%
   * - sequential (5,908 flops)
     - 21.36
     - 21.3%
   * - combinational
     - 13.15
     - 13.1%
   * - leakage (inside the classes above)
     - 0.02
     -

By cell type, from the power report on the final database::

  cell type                          count  internal mW  switching and leakage mW
  RM_IHPSG13_2P_256x32_c2_bm_bist       12       37.347        0.002
  sg13g2_buf_16                       1767       15.257        8.896
  sg13g2_sdfrbpq_2                    2906       11.322        0.877
  sg13g2_sdfrbpq_1                    3002        8.905        0.143
  sg13g2_buf_8                        2131        1.315        2.241
  sg13g2_buf_4                        3880        0.874        2.295
  RM_IHPSG13_2P_256x16_c2_bm_bist        2        3.020        0.000
  sg13g2_buf_2                        1803        0.801        0.816
  sg13g2_buf_1                        4836        0.293        0.875
  sg13g2_slgcp_1                       135        0.381        0.123

The sg13g2_buf_16 cells are the clock tree's, its trunk and the SRAMs' clock
buffers. The 2,906 sg13g2_sdfrbpq_2 are flops that the placement stage's
electrical repair sized up from sg13g2_sdfrbpq_1.

Clock tree
----------

Every buffer that the tree builder placed is a sg13g2_buf_16, at every level
from the taps down to the leaves, most of them driving 40 to 70 fF. The
worst slew of each level is 0.11 to 0.13 ns at the slow corner and 0.07 to
0.08 ns at the typical corner, against the sign-off's 150 ps at a typical
clock pin and the specification's 0.5 ns. Levels count the buffers and gates
from the ``clk`` port (final database, sign-off extraction)::

  level  cell type         count  mean fanout  mean load fF  worst slew typ  slow  power mW
      0  sg13g2_buf_16         1         2.0      172.5      0.040      0.083    0.053
      1  sg13g2_buf_16         2         2.0      118.6      0.049      0.079    0.085
      2  sg13g2_buf_16         4         2.0      145.3      0.076      0.128    0.191
      3  sg13g2_buf_16         8         3.9      126.7      0.077      0.130    0.352
      4  sg13g2_buf_16        19         2.5       70.4      0.055      0.104    0.625
      5  sg13g2_buf_16        19         3.8      109.4      0.056      0.097    0.720
      6  sg13g2_buf_16        48         3.6      116.3      0.081      0.128    0.873
      7  sg13g2_buf_16       161         4.0       86.1      0.074      0.114    1.872
      8  sg13g2_buf_16       471         5.2       68.5      0.081      0.126    4.915
      9  sg13g2_buf_16       562         5.2       48.4      0.074      0.113    7.670
     10  sg13g2_buf_16       272         5.1       41.6      0.075      0.116    5.119
     11  sg13g2_buf_16       109         5.3       48.5      0.037      0.065    1.021
         sg13g2_buf_2        106 (padding, gate delays, SRAM balancing stages)     0.388
         sg13g2_slgcp_1      132 (at levels 4 to 8)                                 0.503

Levels 0 to 3 are the hand-built trunk (entry, roots, column drivers, taps).
Levels 8 to 10 hold 1,305 of the 1,686 tree buffers and 17.7 mW.

The tree builder also hung 754 dummy loads on its branches to balance them:
351 sg13g2_inv_1, 301 sg13g2_buf_2, 40 sg13g2_inv_4, 28 sg13g2_inv_2,
16 sg13g2_buf_8, 15 sg13g2_buf_16, 2 sg13g2_inv_8 and 1 sg13g2_inv_16, with
no load on their outputs. They take 0.88 mW themselves, and their inputs
load the leaf nets.

Clock gating
------------

Of the 5,854 flops on ``clk``, 5,242 (89.5%) stand behind one of the 135
clock gates, and 612 run free. The enable duty is the share of the run's
cycles in which the gate passes the clock:

.. list-table::
   :header-rows: 1

   * - gates
     - flops
     - enable duty
   * - R, D, E, M stages, way capture and decode, the victim pointer's, and the forwarding views (both banks)
     - 2,282
     - 0.756 (bank 0), 0.810 (bank 1)
   * - result lane entries (24)
     - 936
     - 0 to 0.805, 0.063 weighted
   * - tracker slots (16)
     - 816
     - 0 (the workload evicts nothing)
   * - ingress queues and heads (20)
     - 680
     - 0.07 to 0.22
   * - the banks' issue priority (``prior``)
     - 314
     - 0.008
   * - snoop port buffers (8)
     - 248
     - 0
   * - register file and reply (20)
     - 142
     - 0 to 0.012
   * - result lane output registers (2)
     - 80
     - 0.999

Weighted by flops, a gated flop is clocked in 35.2% of cycles. The stage
registers are clocked in every cycle that holds a lookup, which the workload
keeps near its throughput. The free-running flops are small state groups:
the trackers' pending masks (128), the error-injection mask (30), occupancy
and share counters, the snoop ports' round-robin state, pointers and valid
bits; none is larger than 32 flops.

SRAM enables
------------

Both ports' enables are active high, and the duty below is the share of the
run's 2,294 ``clk`` cycles (17.2 us: reset, the 256-cycle sweep, setup over
the ring and the 11.5 us workload window) in which the enable is high. Port
A's enable is ``sweep_done``, a register that stays high once the sweep
ends, so every macro reads in every cycle after the sweep, with or without a
lookup in S. Port B writes in the sweep and then for allocations, changed
entries and corrected reads.

.. list-table::
   :header-rows: 1

   * - SRAM
     - read (A_MEN)
     - write (B_WEN)
     - power mW
   * - bank 0 way 0
     - 0.876
     - 0.602
     - 4.415
   * - bank 0 way 1
     - 0.876
     - 0.274
     - 3.083
   * - bank 0 way 2
     - 0.876
     - 0.166
     - 2.828
   * - bank 0 way 3
     - 0.876
     - 0.129
     - 2.759
   * - bank 0 ways 4, 5
     - 0.876
     - 0.124
     - 2.751
   * - bank 0 victim pointer
     - 0.876
     - 0.124
     - 1.510
   * - bank 1 way 0
     - 0.876
     - 0.616
     - 4.499
   * - bank 1 way 1
     - 0.876
     - 0.305
     - 3.169
   * - bank 1 way 2
     - 0.876
     - 0.165
     - 2.830
   * - bank 1 way 3
     - 0.876
     - 0.129
     - 2.762
   * - bank 1 ways 4, 5
     - 0.876
     - 0.124
     - 2.751
   * - bank 1 victim pointer
     - 0.876
     - 0.124
     - 1.510

A write duty of 0.124 is the sweep alone, so ways 3 to 5 and both victim
pointers are hardly written in the workload. A way that is read in every
cycle and written only in the sweep takes 2.75 mW; the writes of ways 0 to 3
add 4.34 mW in all, 3.41 mW of it in the two ways 0. The reads take about
33 mW and the workload needs a read in most cycles, so the macros' share can
shrink only by reads in cycles without a lookup and by writes of entries
that the lookup left unchanged.

A probe bound into the testbench counts the accesses in the workload run of
the RTL (``make sram-access-probe``, ``scripts/sram_access_probe.sv``)::

  PROBE cycles 2295
  PROBE bank 0 lookups 1734 read cycles 2011 without a lookup issued 277
  PROBE bank 0 way 0 writes 1098 unchanged 81
  PROBE bank 0 way 1 writes 345 unchanged 19
  PROBE bank 0 way 2 writes 97 unchanged 6
  PROBE bank 0 way 3 writes 12 unchanged 1
  PROBE bank 1 lookups 1858 read cycles 2011 without a lookup issued 153
  PROBE bank 1 way 0 writes 1130 unchanged 78
  PROBE bank 1 way 1 writes 416 unchanged 25
  PROBE bank 1 way 2 writes 96 unchanged 5
  PROBE bank 1 way 3 writes 13 unchanged 1

Ways 4 and 5 are written in the sweep only. Of 3,207 way writes after the
sweep, 216 (6.7%) write back an entry that the lookup left unchanged and
whose read was not corrected, so suppressing them would save about 0.3 mW of
the 4.34 mW of writes. Of the 2,011 cycles after the sweep, bank 0 reads in
277 and bank 1 in 153 without issuing a lookup: 10.7% of the reads, about
3.5 mW, of which a read enable from a register (PW-5) can save only the
cycles in which no request for the bank is waiting at all.

Clock tree trials
-----------------

Each trial builds the tree from release 1.1's placement (``6_dpl.odb`` of
run r31) with the cts stage changed as listed, and is read by the power
report on the placement estimate. On that estimate release 1.1's own tree
stage reads 99.17 mW. The registers' range and slew are the cts stage's own
figures at the slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - clock network mW
     - total mW
     - registers, ns
     - clock slew, ns
     - registers' mean, ns
   * - release 1.1
     - sg13g2_buf_16 throughout, 754 dummy loads
     - 24.87
     - 99.17
     - 1.575 to 2.113
     - 0.098
     - 1.972
   * - T1
     - levels sg13g2_buf_8, clusters sg13g2_buf_4, no dummy loads
     - 14.14
     - 88.37
     - 1.540 to 2.194
     - 0.129
     - 1.967
   * - T2
     - levels sg13g2_buf_8, clusters sg13g2_buf_2, no dummy loads
     - 13.66
     - 87.86
     - 1.544 to 2.305
     - 0.161
     - 1.994
   * - T3
     - levels and clusters sg13g2_buf_4, no dummy loads
     - 12.67
     - 86.87
     - 1.547 to 2.613
     - 0.218
     - 2.080
   * - T4
     - levels sg13g2_buf_16, clusters sg13g2_buf_8, no dummy loads
     - 21.51
     - 95.80
     - 1.574 to 2.124
     - 0.086
     - 1.974
   * - T6
     - as T4, then each buffer that drives registers only sized to the
       smallest of sg13g2_buf_4 and sg13g2_buf_8 that keeps 0.12 ns of slew
       at the slow corner (946 and 103 of them)
     - 15.48
     - 89.68
     - 1.601 to 2.136
     - 0.128
     - 1.978

The tree builder honours ``-sink_clustering_buffer`` only for about 200
clusters; every other leaf takes ``-tree_buf``, so the size of the levels
decides most of the tree's power. T2 and T3 were not taken further: their
slews pass 0.15 ns at the slow corner at the registers of the worst paths
(PW-3), and T3 moves the registers' mean by 0.11 ns already on the placement
estimate.

The placement estimate hides what the weaker trees cost once wires are
routed. At global route, with the stage's own repair:

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS
     - TNS
     - hold WNS
     - worst gate enable
     - register at the mean (port budgets)
   * - release 1.1
     - -0.123 ns
     - -0.167 ns
     - +0.045 ns
     - +0.026 ns
     - 2.098 ns
   * - T1 (run a2)
     - -0.355 ns
     - -4.319 ns
     - +0.050 ns
     - -0.152 ns
     - 2.420 ns
   * - T4
     - -0.028 ns
     - -0.031 ns
     - +0.050 ns
     - +0.003 ns
     - 2.108 ns
   * - T6
     - -0.032 ns
     - -0.032 ns
     - -0.002 ns
     - -0.032 ns
     - 1.999 ns

With sg13g2_buf_8 levels (T1) the gated branches come about 0.3 ns later at
global route than on the placement estimate, which moves the port budgets'
reference register from 2.098 to 2.420 ns and puts the L2 lanes' input
paths (``l2_res1_ready`` into bank 1's result lane) 0.36 ns short. Such a
tree would also break the hand-off clock (PW-4). Strong levels with leaf
drivers sized to their loads (T6) keep timing and lose most of T1's saving
only in the levels: 9.5 mW against 10.8 mW on the placement estimate.

A first attempt (a1) combined T1 with the resizer's power recovery
(``repair_timing -recover_power 100 -setup_margin 0.25``) in the repair
stage. The recovery resized 3,142 cells, 1,183 of them flops from
sg13g2_sdfrbpq_2 to sg13g2_sdfrbpq_1, but gained only 0.9 mW on the
placement estimate (0.11 mW of it in the flops: a flop's power is its clock
pin's), swapped 330 buffers for delay cells, and left SRAM address pins at
0.92 ns against their 0.60 ns limit after the hold repair. It was stopped in
detailed routing and is not taken further.

Attempt 1: T1 routed (run a2)
-----------------------------

T1's tree went through the repair, global route, route and final stages of
the flow unchanged, and its final database through the sign-off's
``parasitics``, ``slack``, ``clocks`` and ``power`` checks::

  route repair 1, before: setup WNS -0.559 ns, TNS -6.775 ns, hold WNS -0.137 ns
  route repair 1: 437 cells added, resized or moved, 655 nets rerouted
  final: setup WNS -0.216 ns, TNS -1.029 ns, hold WNS 0.024 ns
  figures: power_mw=89.895 period_ns=7.5 setup_slack_ns=-0.21643 hold_slack_ns=0.023893
  SIGNOFF FAIL zojila_sf (not signed off): 3 passed; failed: slack; not run: ...

and the clock latency check on its extraction::

  slow func clk: 5854 register and 28 SRAM clock pins, insertion 1.561 to 2.418 ns, skew 0.856 ns
    SRAM clock pins 1.850 to 2.133 ns, mean 1.978 ns against the registers' 1.946 ns, offset +0.033 ns
    registers' mean 1.946 ns against the hand-off's 1.864 ns, +0.082 ns
  FAIL slow func clk: registers' mean 1.946 ns, +0.082 ns from the hand-off's 1.864 ns, over 0.05 ns
  FAIL slow func clk: skew 0.856 ns from g_core[3].u_ingress.queue_valid[0]$_DFF_PN0_/CLK to g_bank[0].u_bank.u_result.g_entry[6].stored_beat[23]$_DFF_P_/CLK, over 0.6 ns

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.1 (r33)
     - attempt 1 (a2)
   * - power
     - 100.26 mW
     - 89.90 mW (-10.3%)
   * - clock network
     - 25.35 mW
     - 15.07 mW
   * - sequential, combinational, SRAMs
     - 21.36, 13.15, 40.39 mW
     - 21.30, 13.13, 40.39 mW
   * - setup, hold (slow, fast)
     - +0.010, +0.029 ns
     - -0.216, +0.024 ns
   * - registers' mean clk arrival, own skew
     - 1.864 ns, 0.575 ns
     - 1.946 ns, 0.856 ns
   * - port-register skew
     - 0.324 ns
     - 0.367 ns

The clock network gives up 10.3 mW, as the trial promised, and nothing else
moves. But the gated branches come late: the latest registers stand 0.3 ns
past release 1.1's, the skew breaks the specification's 0.6 ns, the mean
breaks the hand-off by 0.082 ns, and the L2 lanes' input paths miss setup.
The route stage's clock corrections only pad early leaves, so they cannot
pull the late branches back. Attempt 1 is not taken further, and the goal's
rows stand in ``signoff/pending`` with release 1.1's figures.

Attempt 2: T6 routed
--------------------

T6's tree, with the leaf drivers sized to their loads under sg13g2_buf_16
levels, went through the same stages, the same sign-off checks and the own
clock checks::

  route repair 1, before: setup WNS -0.068 ns, TNS -0.082 ns, hold WNS -0.074 ns
  clock edits: 25 leaf buffers, 2 gate buffers
  final: setup WNS 0.049 ns, TNS 0.000 ns, hold WNS 0.026 ns
  figures: power_mw=90.831 period_ns=7.5 setup_slack_ns=0.049355 hold_slack_ns=0.025716
  PASS  parasitics, electrical, slack, clocks, power
  slow func clk: 5854 register and 28 SRAM clock pins, insertion 1.628 to 2.237 ns, skew 0.609 ns
    SRAM clock pins 1.773 to 2.002 ns, mean 1.905 ns against the registers' 1.891 ns, offset +0.014 ns
    registers' mean 1.891 ns against the hand-off's 1.864 ns, +0.027 ns
  FAIL slow func clk: skew 0.609 ns from g_bank[1].u_bank.u_result.write_pointer[3]$_DFFE_PN0P_/CLK
       to g_bank[1].u_bank.g_way[4].u_way.entry[2]$_DFF_P_/CLK, over 0.6 ns
  clock-slew: pass, 39428 pin readings, 0 misses, worst 0.273 ns

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.1 (r33)
     - attempt 2 (T6)
   * - power
     - 100.26 mW
     - 90.83 mW (-9.4%)
   * - clock network
     - 25.35 mW
     - 16.04 mW
   * - setup, hold (slow, fast)
     - +0.010, +0.029 ns
     - +0.049, +0.026 ns
   * - registers' mean clk arrival, own skew
     - 1.864 ns, 0.575 ns
     - 1.891 ns, 0.609 ns
   * - port-register skew
     - 0.324 ns
     - 0.251 ns

T6 keeps the hand-off clock (+0.027 ns), improves setup by 39 ps and the
port-register skew by 73 ps, and passes every sign-off check that it was
given, but the own skew misses by 9 ps. The 15 latest registers are bank 1
way 4's decode registers, the way slice's hit and entry registers at the end
of the worst paths (PW-3), behind leaves sized down to sg13g2_buf_4 with
eight loads; the earliest are the south bands' registers.

Two variants followed, each from the stage that it changes:

- T6b keeps the decode registers' leaves at sg13g2_buf_16 (901 leaves sized
  to sg13g2_buf_4 and 100 to sg13g2_buf_8). The decode registers then
  capture earlier, and the paths that end there lose what the late clock had
  given them: global route read -0.177 ns (T6 -0.032 ns), and the final
  stage -0.218 ns of setup, TNS -1.153 ns, with an issue-loop gate enable at
  -0.174 ns. Not taken further: the late decode clock is useful skew, not a
  fault.
- T6c keeps T6's tree and routes it again from T6's global route, with the
  route stage's clock corrections putting as many sg13g2_buf_2 (up to three,
  about 0.08 ns each) ahead of an early leaf as bring its registers to the
  floor. The south bands' four leaves, whose registers reached only 1.52 to
  1.56 ns against a floor of 1.657 ns, took two each. It is T6 in every
  figure but the skew::

    final: setup WNS 0.049 ns, TNS 0.000 ns, hold WNS 0.026 ns
    figures: power_mw=90.845 period_ns=7.5 setup_slack_ns=0.049337 hold_slack_ns=0.025716
    PASS  parasitics, electrical, slack, clocks, power
    slow func clk: 5854 register and 28 SRAM clock pins, insertion 1.650 to 2.237 ns, skew 0.588 ns
      SRAM clock pins 1.773 to 2.002 ns, mean 1.905 ns against the registers' 1.891 ns, offset +0.014 ns
      registers' mean 1.891 ns against the hand-off's 1.864 ns, +0.027 ns
    clock-latency: pass
    clock-slew: pass, 39460 pin readings, 0 misses, worst 0.273 ns (slow func g_bank[1].u_bank.g_way[3].u_way.u_capture_gate.u_cell/CLK)

The worst clock slew rose from 0.198 ns (release 1.1) to 0.273 ns, at a way's
capture gate, well inside 0.5 ns, and the sign-off's 150 ps bar at typical
clock pins passes.

T6c's tree and clock corrections are now the flow's (``flow/cts.tcl``,
``flow/clock_edits.tcl``). The trials ran the tree stage at four threads and
the route stage at six, so a ``make signoff`` at eight threads need not give
the same database bit for bit. Not run on T6c: DRC, LVS, equivalence, the
benches, the other own checks, the ECO and the views. At 90.85 mW the base
is 5.6 mW above the goal, so the goal's rows stay in ``signoff/pending``.

What the record points to
-------------------------

- The tree's levels must keep their drive where they set the latency, and
  the saving must come from the leaf drivers, sized to their loads and judged
  at global route, where T6 keeps setup and the port budgets' reference.
  T6 alone reads 9.5 mW less on the placement estimate, about 10% of the
  block.
- The rest must come from outside the tree: reads in cycles without a
  request (up to about 3.5 mW, with a read enable from a register, PW-5),
  the result lanes' output registers, which are clocked in every cycle
  (80 flops), and the free-running state groups (612 flops). Write-backs of
  unchanged entries are worth only about 0.3 mW.

After the attempts
------------------

By class, from the sign-off's power of each release build, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (r33)
     - attempt 2 (r35)
     - attempt 3 (r37)
     - release 1.2 base (r48)
     - release 1.2 ECO (r48)
   * - SRAMs
     - 40.39
     - 40.39
     - 33.81
     - 33.81
     - 33.81
   * - clock network
     - 25.35
     - 16.05
     - 14.80
     - 14.98
     - 14.96
   * - sequential
     - 21.36
     - 21.27
     - 19.43
     - 19.46
     - 19.45
   * - combinational
     - 13.15
     - 13.13
     - 13.08
     - 13.03
     - 13.15
   * - total
     - 100.26
     - 90.85
     - 81.12
     - 81.28
     - 81.37

Attempt 2 passes every check but the goal. Attempt 3 meets the goal, but
its base revision misses setup, slew and clock-pin slew and has three
Metal5 shorts (``runs/r37_release_build.rst``). Release 1.2 is attempt 3
with the routing fixes of r40 and the route stage's hand-off trim of r45 to
r47: both revisions are signed off, 18.9% (base) and 18.8% (ECO) under
release 1.1, with every ``clk`` arc within 0.035 ns of release 1.1's
(``runs/r48_release_build.rst``).
