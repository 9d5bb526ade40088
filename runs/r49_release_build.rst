r49: release 1.3, a base that rebuilds exactly and holds spare cells
=====================================================================

Release 1.2 (run r48) rebuilt one of two layouts from its commit, and its
base had no spare cells for a later metal-only change. This run moves the
mirroring pass that varied into a session of its own, adds 126 groups of
spare cells to the base, and builds commit c7c507a twice in clean clones
side by side (builds A and B) with ``make signoff SIGNOFF_ARGS=--record
THREADS=8``. The stages repeated through global routing, the route stage
did not, and neither build is signed off, so release 1.3 is not declared.
Trial V1 then changed where the spare groups and flops go.

Mirroring in a session of its own
---------------------------------

``optimize_mirroring`` run inside the repair stage, after the stage's
threaded repairs, gave one of two databases from the same tree database.
Each stage now writes its database just before the pass, a child OpenROAD
session (one thread) reads it, mirrors and lists the cells that it turned
with their new orientation and origin, and the stage turns the same cells
(``mirror_cells`` in ``flow/settings.tcl``). The placement, tree, repair and
global route stages all use it. Turning a cell moves its origin, so the
first version, which set only the orientation, left 12,519 overlaps
(DPL-0005) and was fixed before any build.

The repair stage was run eight times before and eight times after the
change, each at eight threads from run r48's tree database
(``7_cts.odb``), alone in a fresh build folder:

.. list-table::
   :header-rows: 1

   * - repair stage
     - cells mirrored
     - ``8_repair.odb`` MD5
     - runs
   * - release 1.2 (mirroring in the stage's session)
     - 23,941
     - ``42924ad1f7390da2cdb22e97ba394ec7``
     - 1, 5, 7, 8
   * - release 1.2 (mirroring in the stage's session)
     - 23,942
     - ``81eb610f867efb4ffa7958f4e8137e44``
     - 2, 3, 4, 6
   * - mirroring in a child session
     - 23,941
     - ``42924ad1f7390da2cdb22e97ba394ec7``
     - 1 to 8

After the change the list of turned cells (MD5
``0d390b22f75ba9afa957551d31a34fbb``) and the database were the same in
every run, and equal bit for bit to the in-session branch that mirrors
23,941 cells (runs r40 and r44 took that branch, r46 and r48 the other).

The 4 bytes of r46 and r48
--------------------------

r48's global route database was 4 bytes shorter than r46's, while DEF,
Verilog and route guides written from both were equal. The difference is
one access point's list of the pins that have been given it as their
preferred access point: access point 5839 (``sg13g2_tielo``, pin ``L_LO``)
lists the tie cell ``g_bank[1].u_bank.u_victim.u_sram.u_macro_2455`` three
times in r46 and twice in r48, in a list of 1,434 entries. The list is
appended to each time the detailed router's pin access is redone for a
cell, and never cleared, so it records how often incremental pin access
visited a cell, not a property of the layout. That cell neither moved nor
changed its net, so it was redone as the neighbour of a cell that an
incremental step changed; which neighbours are redone can depend on the
order of edits. Nothing that is written out reads the list. Where two
databases differ, the stage-by-stage table below compares them by the DEF
and Verilog written from each.

Spare cells
-----------

``flow/spare_cells.tcl`` places the groups after global placement and scan
stitching (floorplan document, Spare cells)::

  spares: 98 lattice groups
  spares: 126 groups (23 at control logic), 1764 cells, 22404 um2, 2.96% of the logic's 756944 um2
  spares: every logic cell has a group within 100.0 um

Trial runs of the placement and tree stages from r48's grid database, at
eight threads, found four faults before the release build:

.. list-table::
   :header-rows: 1

   * - trial
     - seen
     - cause and fix
   * - first placement
     - ``FAIL 3276 supply pins unconnected`` (CI's supply check)
     - ``global_connect`` passes over held cells, so every spare gate and
       tie cell had open supplies. Each spare cell's supplies are now
       connected when it is created.
   * - tree, spares given to the tree builder
     - spare flops in the pin channels on upper tree nets, clock slew up
       to 0.251 ns at the slow corner (placement estimate), latest register
       2.348 ns against r48's 2.228 ns
     - The spare flops leave the clock while the trees are built and then
       join the leaf net of ``clk`` with the nearest pin.
   * - tree, ungated leaves only
     - ``126 spare flops on their nearest ungated leaf, at most 1095.3 um
       from one of its pins``, clock slew up to 0.913 ns
     - Gated leaves are taken too (where the far spares stood was not
       looked up).
   * - tree, any net of clock pins
     - registers from 1.332 ns, against 1.612 ns in r48
     - A net of clock gates' ``CLK`` pins was taken for a leaf. A leaf
       now drives flops alone.

With the last fix the tree stage gave ``126 spare flops on their nearest
leaf, at most 110.3 um from one of its pins``, registers from 1.612 to
2.227 ns with clock slew up to 0.181 ns (r48: 1.612 to 2.228 ns, 0.155 ns),
and the spare flops arrived between 1.747 and 2.205 ns.

Builds A and B of c7c507a
-------------------------

Both builds started at 18:41 in clean clones with empty build folders, A at
normal priority and B at the lowest (``nice -n 19``), beside the function
runs of the metal fix (run r50) and trial V1 below. A ended at 22:16 (3 h 35
min) and B at 22:49, each with ``make`` failing on the misses below, after
every step had run. Synthesis through the
repair stage gave the same databases in both, and the same as each other's
bit for bit (table below).

The base came close but is not signed off. The sign-off of build A::

  FAIL  electrical   13 of 19 items passed, 318 s
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_0_g_bank[1].u_bank.m_clk/X 9 (at most 8)
  PASS  slack        39 of 39 items passed, 318 s
  PASS  drc          3 of 3 items passed, 1680 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... power_mw=81.733 ... setup_slack_ns=0.023524 hold_slack_ns=0.034499 ...
  SIGNOFF FAIL zojila_sf (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The tree stage had put a spare flop on a leaf that already drove eight
flops. The tree stage now takes only a leaf with fewer than eight loads
(commit cc81a6d). Every own check passed and every bad case was rejected,
except the clock latency check::

  slow func clk: 5980 register and 28 SRAM clock pins, insertion 1.521 to 2.162 ns, skew 0.640 ns
  FAIL slow func clk: skew 0.640 ns from g_bank[0].u_bank.g_way[5].u_way.entry[8]$_DFF_P_/CLK to g_core[2].u_ingress.g_queue[2].entry_q[33]$_DFFE_PN_/CLK, over 0.6 ns

The route stage's trim brought the late end from 2.209 to 2.136 ns in its
first round, but not to its limit of 2.100 ns, and in the second round it
could take nothing off the 2.162 ns of core 2's queue 2 registers::

  clock hand-off: as routed, registers from 1.636 to 2.209 ns, mean 1.920 ns
  clock hand-off: late end trimmed by 83 buffers and 1 moves, registers from 1.636 to 2.136 ns, mean 1.913 ns
  clock hand-off: as routed, registers from 1.521 to 2.162 ns, mean 1.905 ns
  clock hand-off: late end trimmed by 12 buffers and 0 moves, registers from 1.521 to 2.162 ns, mean 1.905 ns

Those registers hang below their queue gate, whose enable had -0.237 ns
before the route stage's repair, and the trim stops at a gate with less
than 0.2 ns on its enable, since an earlier gate clock shortens the enable.
In r48 the same gates' registers came at 2.118 to 2.127 ns and could be
trimmed. The issue loop itself read much as in r48 at every stage (gate
enables +0.666, -0.834, +0.128, -0.126 and +0.023 ns at placement, tree,
repair, global route and final, against +0.680, -0.799, +0.127, -0.120 and
+0.037 ns), so the likely cause lies in the late end's clock, which the
spares moved through legalization and the leaves that they joined: 15
spare flops stood on leaves below issue-loop gates. Run alone, this was not
shown.

The ECO revision of build A touched 422 of 58,998 cells (0.72%: 29 delay
cells, 229 buffers, 4 diodes, 92 resized, 68 moved), held all 1,764 spare
cells (``eco: 1764 spare cells held``), and was signed off on every check
but the same leaf's fanout, which its frozen clock tree keeps::

  SIGNOFF FAIL zojila_sf_eco (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

Its own checks passed except the clock latency check (skew 0.639 ns). The
views of both revisions were written and read back, and their slow-corner
``max_clock_tree_path`` came +0.064 ns (base) and +0.059 ns (ECO) from
release 1.1's, over the 0.05 ns of ``make check-views-handoff``. Every
other ``clk`` arc lay within 0.028 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r48 (release 1.2)
     - r49 A, base
     - r49 A, ECO
   * - sign-off
     - PASS, PASS
     - FAIL (electrical: fanout 9)
     - FAIL (electrical: fanout 9)
   * - setup WNS, slow
     - +0.037 ns
     - +0.024 ns
     - +0.061 ns
   * - hold WNS, fast
     - +0.018 ns
     - +0.034 ns
     - +0.040 ns
   * - power, typical
     - 81.28 mW
     - 81.73 mW
     - 81.83 mW
   * - clock insertion and skew (own check)
     - 1.547 to 2.100 ns, 0.552 ns
     - 1.521 to 2.162 ns, 0.640 ns
     - skew 0.639 ns
   * - registers' mean against 1.864 ns
     - +0.022 ns
     - +0.041 ns
     -
   * - clock slew (own check)
     - 0.208 ns
     - 0.204 ns
     - 0.199 ns
   * - hold buffers
     - 0.73%
     - 0.81%
     - 0.85%
   * - cells touched by the ECO
     - 0.825%
     -
     - 0.72% (own count), 0.708% (sign-off)

Build B gave the same verdicts and, for the base, the same sign-off figures
to every printed digit (81.733 mW, setup 0.023524 ns, hold 0.034499 ns).
Its ECO revision read 81.83 mW, setup 0.060498 ns and 0.70843% touched,
against A's 81.828 mW, 0.061496 ns and 0.70845%.

Stage by stage
--------------

Each file of builds A and B was compared by MD5. Where the MD5s differ, the
database was written out as DEF and Verilog by ``write_def`` and
``write_verilog`` in a session of its own and those were compared, and the
synthesized netlist was compared without its ``src`` attributes, which hold
the clone's path.

.. list-table::
   :header-rows: 1

   * - file
     - A and B
     - MD5 (A)
   * - ``synth.v``
     - equal but for ``src`` paths
     - ``49396a75ac74295059b0409afce767d4``
   * - ``2_floorplan.odb``
     - equal
     - ``578c8fa82e2403d54e313771ca164c8d``
   * - ``3_scan.odb``
     - equal
     - ``0a8adf502ab70f0feccd3ee89d87185f``
   * - ``4_pdn.odb``
     - equal
     - ``a75c56ab545b3d70ab0263b7776b9cc6``
   * - ``5_gpl.odb``
     - equal
     - ``4be562ba2efcf7b09e7f72c7cb07fcf9``
   * - ``6_dpl.odb``
     - equal
     - ``baf5ee633309d31fde5b02dc250250d1``
   * - ``7_cts.odb``
     - equal
     - ``c817889244c8147c40d6a9d963e00e47``
   * - ``8_repair.odb``
     - equal
     - ``f10551ac18102b205fd85019068a9957``
   * - ``9_grt.odb``
     - 32 bytes apart, DEF, Verilog and route guides equal
     - ``0f6db86c9526772d65a5ac6fcef8f35b``
   * - ``10_route.odb``, ``final.odb``, ``final.def``, ``final.gds``, SPEF
     - differ: 69 of 57,747 nets routed differently
     - ``94ff23279b3b7430c37f4bd31d917a09``
   * - ``final.v``
     - equal
     - ``89fa6e06e35d6344879f53bb424cac6c``
   * - ECO ``final.odb``, ``final.v`` and the rest
     - differ (their base differs)
     - ``939eaf2fd41d2e2bad561e1ae75ccbf5``

The 32 bytes of the global route databases are the same kind as r46's and
r48's 4 bytes: build B's access point lists hold 8 more entries, for the
pins of three abutting cells (``_59412_``, ``_59413_`` and ``_59462_``)
whose pin access the incremental global router redid once more. Removing
those entries makes B's database equal to A's byte for byte. Deleting every
access point before the database is written makes the two equal, and the
route stage computes pin access afresh, but that has not been run through
a route stage.

The route stage's logs are the same, times aside, through the sizing of
the second hand-off round (``clock hand-off 2, sized: setup WNS 0.032 ns,
TNS 0.000 ns, hold WNS 0.034 ns`` in both). The detailed router's
incremental run that follows diverged within its first iteration::

  A:    Completing 30% with 168 violations.   ...   [INFO DRT-0199]   Number of violations = 552.
  B:    Completing 30% with 206 violations.   ...   [INFO DRT-0199]   Number of violations = 613.

Both ended with no violation and the same netlist. So the detailed router
does not repeat at eight threads in this stage's incremental runs, while
its full run and the first two incremental runs did here. r40 and r44 also
gave equal global route databases and different routed ones. The route
stage, and everything after it, therefore does not yet repeat. Running the
incremental detailed routes at one thread might, at about eight times their
CPU time (some 13 minutes of CPU for each of the larger rounds), and was not
tried.

Trial V1
--------

Started at 20:22 from build A's grid database at eight threads and the
lowest priority, beside the two builds. The spare groups take the least
occupied free place within 30 um of their point (least logic under the
group at global placement), and spare flops keep off the leaves below
issue-loop gates and off full leaves::

  spares: 131 groups (23 at control logic), 1834 cells, 23293 um2, 3.08% of the logic's 756944 um2
  cts: 131 spare flops on their nearest leaf, at most 169.9 um from one of its pins
  cts: clk, 5985 register clock pins, late arrival 1.628 to 2.228 ns, clock slew up to 0.155 ns
  grt: setup WNS -0.004 ns, TNS -0.004 ns, hold WNS 0.050 ns
  clock hand-off: as routed, registers from 1.617 to 2.168 ns, mean 1.900 ns
  clock hand-off: late end trimmed by 40 buffers and 1 moves, registers from 1.617 to 2.100 ns, mean 1.896 ns
  clock hand-off: as routed, registers from 1.518 to 2.103 ns, mean 1.897 ns
  clock hand-off: late end trimmed by 1 buffers and 0 moves, registers from 1.518 to 2.096 ns, mean 1.896 ns
  clock hand-off 2, trimmed: setup WNS 0.077 ns, TNS 0.000 ns, hold WNS -0.031 ns
  final: setup WNS 0.101 ns, TNS 0.000 ns, hold WNS 0.014 ns

The tree stage's figures came back to r48's (registers 1.612 to 2.228 ns
and clock slew 0.155 ns in r48), and the global route's setup from -0.126
to -0.004 ns. The own clock latency check on the trial's final database,
on the flow's own extraction since the sign-off was not run::

  slow func clk: 5985 register and 28 SRAM clock pins, insertion 1.518 to 2.118 ns, skew 0.600 ns
  FAIL slow func clk: skew 0.600 ns from g_core[0].u_ingress.head_valid[1]$_DFF_PN0_/CLK to g_bank[0].u_bank.w1_view[58]$_DFF_P_/CLK, over 0.6 ns
  registers' mean 1.895 ns against the hand-off's 1.864 ns, +0.031 ns

So V1 is better than build A but still at the limit. Its second trim round
took one buffer off the late end for 3 ps over the limit and cost 0.071 ns
of hold, which routing then gave back to +0.014 ns; and after that round's
routing the late end moved from 2.096 to 2.118 ns and the early end stayed
at 1.518 ns, under the limit of 1.565 ns. V1 is now the flow (commit
3ac3fb7). Sign-off, the ECO and the views were not run on it.

Not done
--------

- Release 1.3 is not declared. Neither build is signed off, and the route
  stage does not repeat.
- The trim is not judged on hold. Trial V1 shows a round that cost 0.071 ns
  of hold for 3 ps of late end.
- ``runs/signoff.csv`` stays r48's, since no release was built.

Trial V2
--------

The route stage alone, run from V1's global route database at eight
threads, with two changes that are not in the flow: each hand-off round
repairs hold when the trim leaves it under 0.03 ns, and the trim's skew
window is 0.57 ns instead of 0.59 ns::

  clock hand-off: early end trimmed, registers from 1.585 to 2.100 ns, mean 1.896 ns
  clock hand-off 2, trimmed: setup WNS 0.077 ns, TNS 0.000 ns, hold WNS -0.031 ns
  clock hand-off 2, hold repaired: setup WNS 0.077 ns, TNS 0.000 ns, hold WNS 0.032 ns
  final: setup WNS 0.095 ns, TNS 0.000 ns, hold WNS 0.032 ns

The own clock latency check on its final database (flow's extraction)
passed: insertion 1.585 to 2.101 ns, skew 0.516 ns, registers' mean +0.030
ns. The narrower window kept the early end at 1.585 ns, above the 1.565 ns
that stands for release 1.1's earliest arc, so its slow
``min_clock_tree_path`` would come about 0.06 ns late (estimate from r40's
relation of arc to arrival). The views were not built on it, and sign-off
was not run.
