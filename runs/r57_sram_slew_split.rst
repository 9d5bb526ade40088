r57: SRAM write-data slews with the mended slew split
====================================================

Run r56 gave every SRAM input pin an antenna diode of its own, but its base
failed the sign-off's ``electrical`` check at four SRAM write-data pins
(``B_DIN``) over the 0.5952 ns top of the SRAM's slew tables, and its ECO at
one of them. Each pin is driven by an ``sg13g2_xnor2_1`` of the ECC encoder
and carries its diode. The route stage's slew split, which should have given
those nets a buffer, looked them up under names without the escapes of a
hierarchical name and skipped them. This run builds commit 224af9a, in which
the split takes its nets from the timing graph's own objects.

How it ran
----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
5185ad4 (which holds 224af9a) at eight threads from 14:59 UTC, alone on the
machine. The stages up to global routing gave the same databases as r56
(``8_repair.odb`` 00d3a3fb, ``9_grt.odb`` 3e721c1c), as their inputs did not
change.

Layout
------

The global route had the same single overflow, which the detailed router
cleared, and the same antenna repair (112 nets, then 4, then none). The
split in the first repair round now takes 16 nets, where r56's took none::

  slew split: g_bank[1].u_bank.g_way[5].u_way.u_sram.write_data[15], 2 loads, buffer at 1913.2 603.3 um
  slew split: g_bank[1].u_bank.g_way[5].u_way.u_sram.write_data[9], 2 loads, buffer at 1815.1 602.4 um
  slew split: req1_addr[5] kept, a port or held net
  slew split: 16 nets split

The diode pass after that round added 2 diodes, and none after the two
hand-off rounds. The route stage then read::

  route repair 1, before: setup WNS -0.338 ns, TNS -2.380 ns, hold WNS 0.013 ns
  clock hand-off 1, sized: setup WNS -0.193 ns, TNS -0.257 ns, hold WNS 0.038 ns
  clock hand-off 2, sized: setup WNS 0.001 ns, TNS 0.000 ns, hold WNS 0.038 ns
  final: setup WNS 0.028 ns, TNS 0.000 ns, hold WNS 0.038 ns
  final: issue loop, 22 gate endpoints, worst setup slack 0.028 ns at g_core[3].u_ingress.g_queue[2].u_gate.u_cell/GATE

The second hand-off round removed two padding buffers above late registers
and gave ``shared_used[2]`` one buffer ahead of it, and the flow's final
setup now agrees with the sign-off's on the issue loop. The -0.054 ns at
``shared_used[2]`` that the flow read in r56 is gone, and its cause was
not traced.

Sign-off
--------

=============================== ================== ==================
figure                          r56 base           r57 base
=============================== ================== ==================
sign-off                        SIGNOFF FAIL       SIGNOFF FAIL
checks passed                   27                 27
worst SRAM data pin slew, slow  0.689 ns           0.531 ns
setup WNS, slow                 +0.032 ns          +0.029 ns
hold WNS (fast)                 +0.028 ns          +0.027 ns
placed cells                    59,608             59,616
cell area                       953,986 um2        954,222 um2
power, typical                  81.67 mW           81.72 mW
static IR drop, VDD             0.164%             0.164%
clock insertion, skew           2.126, 0.570 ns    2.119, 0.593 ns
SRAMs against registers' mean   -0.055 ns          -0.055 ns
registers' mean from hand-off   +0.044 ns          +0.038 ns
clock slew, own check           0.228 ns           0.229 ns
hold-buffer share               0.90%              0.90%
=============================== ================== ==================

Every slew, capacitance and fanout item of ``electrical`` now passes, with
the worst SRAM write-data pin at 0.5314 ns (bank 0's way 3, ``B_DIN[22]``)
against 0.5952 ns. The check still fails, on one item alone::

  pending/slew/*/slow_1p08V_125C: nothing fails under the pending row zojila_sf:electrical:slew/*/slow_1p08V_125C: remove the row

The row of r56's miss was still in ``signoff/pending`` when this run
started, and the sign-off fails a row under which nothing fails. It is now
removed. Every other check passed, ``drc`` (78 minutes), ``lvs``,
``antenna`` and the goals among them, and every own check passed beside its
bad case. The skew of 0.593 ns is 7 ps inside the 0.6 ns limit, as the
second hand-off round moved the latest register from 2.126 to 2.131 ns in
its own timing.

ECO revision
------------

The ECO touched 400 of 59,616 base cells by its own count (0.67%): 240
buffers and 25 delay cells added, 79 cells resized and 53 moved, and 3
antenna diodes from its antenna repair, two of them on the frozen trunk tap
net ``clk_tap_west_north_clock`` as in r56. Its own diode pass added none.
Its last slew split found no net to split, and the ECO's timing of its
routed layout read::

  eco: routed, slow: setup 0.039 ns, hold 0.076 ns, no slew over its limit
  eco: routed, fast: setup 2.203 ns, hold 0.046 ns, no slew over its limit

That reading includes the SRAM pins' Liberty limits, where the same report
had read r56's ``B_DIN[21]`` at 0.603 ns, so the ECO's pending slew row is
now removed. The ECO's sign-off started at 20:31 UTC with that row still in
place and had not finished when this run was recorded.

Antennas on the GDS
-------------------

The GDS was also measured with a copy of the kit's ``antenna.drc`` in which
a driver or diode counts only from the metal that joins it, made outside
the repository by the sed command of the fault report. The copy is not part
of the sign-off and is not committed.

On the base GDS it ran in 21 minutes and flagged the same two gates as in
r56, at the same figures, since the slew split and the repairs after it
left their nets alone:

============================================ ============ ===========
gate                                         on Metal3    first layer
============================================ ============ ===========
snoop port 3, ``second_snoop[25]``, D input  201.5        Metal3
bank 1 way 4 SRAM, gate near ``B_DIN[8]``    201.4        Metal3
============================================ ============ ===========

Both are under the 220 that such a measurement lets stand, and over the
200 of the technology LEF, so they stay listed as a miss. Bank 1's victim
pointer input ``B_ADDR[5]``, the fault of r55, is under 200.

The ECO revision's GDS was still being measured when this run was
recorded.

Not checked
-----------

The ECO revision's sign-off, its own checks and the hand-off views of both
revisions had not finished when this run was recorded, so neither revision
has a sign-off result with the pending rows removed, the ECO's slew at the
SRAM pins rests on the ECO stage's own timing, and no ``clk`` arc was
compared with release 1.1's. The strict antenna figures come from the copy
of the kit deck described above, not from the sign-off.
