Zojila-SF design review
=======================

The plan was reviewed against the Zojila-SF requirements before any design work.
Each finding below was shown with a concrete failing case. The fix is in the
plan and in the Zojila-SF interface, and the last column names the bench run
(a ``+test=`` plusarg of the testbench) or flow run that covers it. A model
case is the case of that name in the Zojila-SF protocol models, which the bench
run repeats. Serious findings break coherence, a target or the interface.
Minor ones cost margin or clarity.

A run of ``signoff run --only lock,design,bench`` on commit ``d0f41c7`` passes
all three checks (SIGNOFF PARTIAL, since the other checks were left out). All
twelve bench runs pass, with ``bench_lookups_per_cycle`` at 1.9277 and
``bench_idle_latency_cycles`` at 6. With the reset parts added on commit
``aa923f8``, the benches catch 28 of 30 mutants and 19 of 20 control mutants;
line coverage is 100% and branch coverage 98.8% (``make test``). The RTL is
synthesized at ``TRACKER_DEPTH`` 8 (run ``synth-depth``), placed on the first
floorplan (runs r11 and r15), given its clock tree (r16), routed to GDS (r17)
and signed off (r18). The second floorplan is placed in run r19 and given its
clock structure in run r20; the README and ``signoff/pending`` hold the
current verdict and every miss.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - OP-1
     - With four result-lane entries per bank, each held for six cycles from S
       until its beat leaves, a bank issues only four lookups in six cycles. The
       block reaches about 1.17 lookups per cycle instead of 1.75.
     - serious
     - Lanes have entries per core and one for releases (13 entries after
       SR-5).
     - ``test=workload``, ``lookups_per_cycle``
   * - OP-2
     - Under strict TDM a lone core-0 request accepted just after its slot
       waits up to five cycles for the next one, and its result comes after
       nine cycles.
     - serious
     - The owner issues first, and a slot that it cannot use passes in the same
       cycle to the next core that can.
     - ``test=latency``, ``idle_latency_cycles`` and its assertion
   * - OP-3
     - Releases drain four victims per frame, but per-frame budgets admitted
       sixteen. After a miss burst filled the tracker, every core's allocating
       lookups were held.
     - serious
     - Budgets became per-core shares of the tracker (``TRACKER_DEPTH``/4) that
       count allocating lookups in flight, and any slot that no core can use
       takes a release.
     - ``test=victims``
   * - OP-4
     - An allocating follower issued while the first lookup was in M read the
       pointer word in the cycle of its write and evicted the way just filled,
       whose fill was still held, so inclusion broke. With slow acks the
       pointer could also wrap round to a held fill.
     - serious
     - The pointer word is forwarded like the ways, and a set stays closed to
       allocation while any tracker entry of that set is occupied.
     - ``test=victims`` (spacings of 1 to 5 slots, acks held for many frames),
       ``test=review_cases`` (model case B3)
   * - OP-5
     - Allocating lookups in flight were not counted, so a core with
       consecutive slots overran its budget.
     - minor
     - Fixed with OP-3.
     - ``test=victims``
   * - OP-6
     - The ECC counters counted reads that collided with a write of the same
       set.
     - minor
     - D's error flags are dropped for every way that E forwards.
     - ``test=victims`` (counters stay at zero)
   * - OP-7
     - An entry whose last presence bit was cleared stayed valid and could be
       chosen as a victim with no core to snoop.
     - minor
     - Valid is cleared in the same merge that clears the last presence bit.
     - ``test=victims``
   * - LM-1
     - A ``ring_clk`` reset with both toggles at 1 replayed the held register
       access at reset values. A ``clk`` reset made the ring side report a write
       as done that never happened.
     - serious
     - Each side sees the other's reset through a synchronizer, either reset
       clears both ends of the handshake, and an access during a ``clk`` reset
       is answered with ``done`` low.
     - ``test=ring``, ``test=reset_ring``, crossings check (placed netlist)
   * - LM-2
     - The pointer word was read during its own write, as in OP-4.
     - serious
     - As OP-4.
     - ``test=victims``, ``test=review_cases`` (model case B3)
   * - LM-3
     - A freed lane entry went to whichever slot came next. With L2 taking a
       beat every second cycle, cores 1 and 3 and the releases never found an
       entry.
     - serious
     - Each core and the releases own their lane entries.
     - ``test=lanes``
   * - LM-4
     - While the tracker drained, one core took every freed slot.
     - serious
     - The per-core share of OP-3.
     - ``test=victims``
   * - LM-5
     - A double error in a way holding a unique line made the next reader miss,
       and L2 served stale memory.
     - serious
     - The way is taken as invalid and the set's broadcast flag is set, so every
       later lookup in the set snoops all cores until the next sweep. An
       uncorrectable pointer word restarts at way 0 with the flag set. Ring
       registers inject errors.
     - ``test=ecc``
   * - LM-6
     - A ``clk`` reset alone left beats sent with ``release`` low unanswered.
     - minor
     - ``rst_n`` must be asserted with the reset of the L1 caches and of L2's
       side of both lanes, an integration rule.
     - ``test=reset_clk``, with the bench's L2 model reset together
   * - LM-7
     - A core's buffer fills with requests to a stalled bank.
     - minor
     - None. With one registered ``ready`` per core the next request's bank is
       not known, so only that core's own channel stops. The interface states
       it.
     - ``test=lanes`` (the other cores progress)
   * - LM-8
     - ``ready`` was high during reset and the sweep.
     - minor
     - ``ready`` resets low and rises when the sweep ends.
     - ``test=reset_clk``, and the four-state reset simulation
       (``make check-reset-x``, passes on the synthesized and final
       netlists)
   * - BU-1
     - Seven slots per core in a 32-slot frame leave gaps of five, so an idle
       filter answered after up to nine cycles.
     - serious
     - As OP-2.
     - ``test=latency``
   * - BU-2
     - Macro hold and setup were read at the table's sharpest clock edge. At
       the tree's 0.3 ns slew the slow-corner hold is about 1.1 ns (0.5 ns
       fast), ``clk`` to ``DOUT`` about 5.4 ns, and the enables have positive
       setup.
     - minor
     - Budgets are read at the tree's clock slew, and one delay cell is planned
       on each macro input net that starts at a register (344 to 424 cells, at
       most 1% of cell area).
     - hold at the macro inputs after placement (run r11: -0.229 ns at
       ``B_DIN`` with ideal clocks), repaired after the clock tree with 402
       hold buffers (run r16: +0.036 ns), the hold-buffer share script and
       the full sign-off (run r18)
   * - BU-3
     - With core pins beside the macro rows, about 255 nets needed the 250
       vertical tracks of the 60 um west gap.
     - minor
     - All 320 west pins stand beside the centre band. The west gap is 120 um,
       since 80 um left 1,827 overflowing edges (run r06).
     - floorplan check in CI (passes, and rejects a flipped way); global-route
       overflow after placement 899 edges in run r11, 795 with no cells in the
       inner gaps (r15), 86 at the first global route (r17), which the
       detailed router cleared
   * - BU-4
     - Ties for about 3,400 macro pins, the clock tree and port buffers put the
       placed count 1,600 to 4,500 cells above the synthesized one, so it was
       unclear which count is 31,000.
     - minor
     - 31,000 is the synthesized count of logic cells without buffers and ties.
       ``TRACKER_DEPTH`` is 8, which gives 34,814, and the floorplan is derived
       from that netlist. The README gives the placed count beside it.
     - first synthesis record, run ``synth-depth`` (done); placed count in
       run r11

Second review
-------------

A second review of the amended plan worked six more cases through it. Each is
settled in the Zojila-SF interface, in the section named.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 34 16

   * - id
     - failing case
     - severity
     - how it is settled
     - covered by
   * - SR-1
     - A lookup only for line V, issued one to four cycles after an allocating
       miss that evicts V, reads the set before V is in the tracker. It misses
       in E and returns an empty snoop mask while cores still hold V.
     - serious
     - Fixed in the design. The set check against allocating lookups in R, D
       and E applies to every opcode (Request channel, Ordering and
       acceptance).
     - ``test=review_cases`` (model case B2)
   * - SR-2
     - The fill of X is still on its way to a core when X is evicted. The core
       does not hold X yet and acknowledges the snoop at once, then installs X
       untracked.
     - serious
     - Settled by a core rule. A core with a request outstanding for the
       snooped line acknowledges at once and discards the fill or grant that
       follows (Snoop and ack channels, Rules for the cores).
     - ``test=review_cases`` (model case P3)
   * - SR-3
     - A dirty victim's write-back request matches the pending victim and never
       issues, so the core never acks. Acking first and writing back later
       lets another core read stale data from L2.
     - serious
     - Settled by a core rule. On a snoop of either type, a core with the line
       dirty writes it back on its own path outside the block and acks once L2
       has taken the data, since a plain invalidate can also find the line
       dirty. Write back requests follow their data, and one already queued
       misses and completes with ``snoop`` 0 (Snoop and ack channels, Rules for
       the cores).
     - ``test=review_cases`` (model cases P2 and P4)
   * - SR-4
     - The owner of slot 0 wins a contested set each time it reopens, so
       another core can be locked out of it indefinitely.
     - serious
     - Fixed by the fairness reservation of one core and set per bank, which
       cores take in turn from the core after the last holder, and which is
       dropped when its set is open but its core cannot issue (Request
       channel, Fairness). With the slot's order instead of the turn, two
       cores pass the reservation between them and lock a third out.
     - ``test=review_cases`` (model cases B1 and B5, a third core against two
       and three that reopen its set, a reservation whose core's share is
       written to 0)
   * - SR-5
     - Two lane entries per core allow one lookup in three cycles per bank for
       a core, so two cores alternating banks reach 1.33 lookups per cycle
       instead of 1.75.
     - serious
     - Fixed with 13-entry lanes, of which four are shared by all cores
       (Result channel).
     - ``test=two_cores``
   * - SR-6
     - A ring reset alone clears the ring node's toggle, and the toggle and the
       reset reach ``clk`` through different synchronizers a cycle apart. The
       ``clk`` side can see the toggle change first and make a false register
       access.
     - serious
     - Fixed in the handshake. Each side acts on a toggle only two of its own
       cycles after seeing it and only while the other reset is unseen, and the
       held address and data have no reset (Reset).
     - ``test=ring``, ``test=reset_ring``, crossings check (placed netlist)

Floorplan revision 2 review
---------------------------

The first routed layout (runs r17 and r18) showed that wires between the
centre band and the bank channels detoured through the row gaps. The
floorplan was redrawn with both inner rows back to back and each bank's logic
between its own two rows (Zojila-SF floorplan and clocking, Earlier
floorplans), and the redrawn plan was read once more by one independent
reader. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - FP-1
     - The issue loop ends at ``A_ADDR`` of all seven macros and at the R,
       head and queue clock-gate enables, up to about 1.8 mm from S. With the
       macros clocked 0.3 ns early and the gates clocked 0.82 ns before their
       registers (run r14), the loop would miss by about 0.13 ns at
       ``A_ADDR`` and 0.8 ns at the gate enables.
     - serious
     - The macros are clocked at the registers' mean (run r20). The gates
       on the loop still drive trees of two or three levels, and the
       trackers and head registers are placed without regions, since the
       regions overflowed global routing (run r19). Placed on the tree the
       queue-gate enables miss by 0.374 ns, and repair brings them to
       +0.119 ns (run r20).
     - issue-loop report of every stage (``*_issue_loop.rpt``), runs r19
       and r20
   * - FP-2
     - The point at equal distance from both channels lies between the
       back-to-back inner rows, where no buffer fits, and a root at the middle
       of the south edge gives a trunk of 3.0 to 3.3 mm.
     - serious
     - ``clk`` enters below the first gap column; three root buffers at the
       top of bank 1's channel feed each channel's middle and its quarter
       points and the spine, so the trunk has no path over a macro. Its
       longest path is 2.11 mm and it reaches its taps at 1.02 to 1.37 ns
       placed (run r20).
     - tree stage report (run r20), clock latency check on the final layout
   * - FP-3
     - With the macros 0.16 to 0.31 ns before the registers' mean, no register
       may come more than 0.29 ns after it; in run r16 registers came
       0.55 ns after it.
     - serious
     - Each macro's clock pins are hung on the tree at the registers' mean,
       with balancing stages where the nearest free-running net is early,
       and the macro inputs' hold is met with delay cells. Routed, the SRAM
       clock pins come +0.020 ns after the mean on average (run r25).
     - clock latency check (macro pins against the mean), hold-buffer share
   * - FP-4
     - A tree built to 0.3 ns of slew at the slow corner gives about 0.195 ns
       at typical, over the sign-off's 150 ps clock-pin bar.
     - minor
     - The tree is built to about 0.23 ns at the slow corner.
     - sign-off ``clocks`` at typical, clock slew check
   * - FP-5
     - About 850 usable vertical tracks in the spine beside the inner rows
       carry 450 to 800 nets, depending on where the snoop selection stands.
     - minor
     - Not fixed. Holding the snoop ports and every cell that reaches both
       banks in the spine made it a strip whose own nets crossed its middle
       1,200 times, and global routing overflowed on 53,790 edges (run r19).
       Without regions the global route of run r20 still overflows on 4,847
       edges, nearly all on Metal4 across the inner rows.
     - global-route congestion of runs r19 and r20, the floorplan check's
       count of nets across the macro rows

Floorplan revision 3 review
---------------------------

Runs r19 and r20 showed that the second floorplan does not route, and a third
was proposed (Zojila-SF floorplan and clocking, Stacks). It changes the
macro arrangement and orientation, so it was read by one independent reviewer
before any build, given the requirements, the plan, the floorplan document
and the run records. The reviewer found no fault that blocks it; the findings
below are folded into the proposal, and each is to be covered when it is
built.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FP3-1
     - Every ingress queue gate's enable depends on both banks' head take.
       With the ingress at the region's west side and bank 1's logic at its
       east side, bank 1's loop crosses the region twice, about 2.8 mm
       against 2.2 mm in run r20, about -0.2 ns before routing (estimate).
     - serious
     - Both banks' trackers, S stages, head registers and compared registers
       with the four ingress queues in one cluster at the region's middle.
     - The cluster was not placed as a group. The loop stands where the
       timing-driven placer left it and meets timing there at every stage
       but the tree before its repair (Zojila-SF floorplan and clocking,
       Issue loop). Run r22,
       worst ``A_ADDR`` and gate enable: +1.294 and +0.467 ns placed,
       +1.311 and -0.202 ns on the tree, +1.604 and +0.143 ns repaired on
       the tree, +1.310 and +0.002 ns at global route after repair.
       Routed, the gate enables miss: -0.196 ns in sign-off on six
       endpoints (run r25). The gates on the loop now take a buffer ahead
       of their clock pin where their registers have slack to give, which
       met the enables at global route (+0.026 ns), but routed one enable
       still missed by 0.106 ns (run r29). The route stage now corrects the
       gates' clocks on the routed arrivals and repairs by sizing alone,
       and the worst gate enable is +0.051 ns in sign-off (run r31).
       Issue-loop report of every stage (``*_issue_loop.rpt``).
   * - FP3-2
     - The pin channels are dead-end pockets that can usefully hold only
       about 0.11 mm2, which leaves the logic region at about 57% after
       repair, over the 50% bar.
     - minor
     - Pin channels of about 100 um; the freed height becomes a south band
       under each stack, joined to the region; densities derived again.
     - Pin channels of 27 rows and south bands of 77 rows (Stacks). The logic
       region reaches 50.9% after repair on the tree, 0.9 points over the
       bar (Regions). Global routing has no overflow (run r22, Timing by
       stage).
   * - FP3-3
     - A VDD and a VSS Metal5 strap every 16 um leave about 218 of 326
       tracks over a way row, not three quarters; the west pins then span
       0.6 to 1.2 mm, not 403 um.
     - minor
     - Text corrected; pin plan per core and the integration notes' pin
       spans to follow.
     - Floorplan check (pin sides and groups, west and east tracks clear of
       every supply shape), passing in run r22. Pin plan per core (Pins),
       and the integration notes' pin table.
   * - FP3-4
     - A 700 um Metal5 wire gives a cumulative antenna ratio of about 450 to
       660 at a port buffer's input, against 200.
     - minor
     - A diode beside each crossing input's port buffer, about 180 in all.
     - 174 diodes placed in run r22 (Port buffers and pin channels).
       Sign-off ``antenna`` and DRC once the floorplan is routed (run
       records).
   * - FP3-5
     - 2364.48 - 702.83 um is off the 0.48 um site grid; rounding up puts
       bank 1's stack 0.11 um outside the core.
     - minor
     - East stack rounded down, to 1661.28 um.
     - Floorplan check (bank stacks on the site grid and inside the core),
       passing in run r22 (Stacks).
   * - FP3-6
     - Each bank's shared buses reach all three of its pin channels, so the
       present crossing count would flag about 70 nets by design.
     - minor
     - The count restated for stacks: nets across a stack other than pin
       nets, and channels reached by the other bank.
     - Floorplan check and its bad case. In run r22 no data net crosses a
       stack, and the nets into a bank's own pin channels are counted
       apart (Placement). With a buffer per pin channel, no macro-input net
       reaches two channels from one driver (Port buffers and pin
       channels).
   * - FP3-7
     - The victim-pointer macro's place in its row, the trunk's length and
       the quoted congestion figures were unset or misquoted.
     - minor
     - Victim macro at the logic region's end of its row; trunk about
       2.6 mm to the farthest sink; figures of r19 and r20 quoted.
     - Floorplan check (victim macro's place, run r22). Trunk of 1.60 mm to
       the farthest tap as built, registers at 1.597 to 2.230 ns placed
       (Clocking, run r22). Clock latency check on the routed layout (run
       records). Figures of r19 and r20 in Earlier floorplans and run r21.


Power recovery review
---------------------

The first job after release 1.1 recovers power at the same function, speed
and outline. Before any work it was read by one independent reviewer, given
the requirements, the plan and the release's records, who looked for ways in
which the job would break a target, a budget or a mode.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PW-1
     - A power goal in the base's sign-off configuration alone leaves the
       ECO's added and resized cells (260 and 103 in run r31) unjudged.
     - serious
     - The same ``power_mw`` goal in both configurations, pending rows under
       both names, and power in hand in the base for the ECO's cells.
     - Sign-off ``goals`` of both revisions in the release build. Run r48
       (release 1.2): the base reads 81.28 mW and the ECO revision 81.37 mW,
       and both goals pass.
   * - PW-2
     - Down-sizing to the base's 1.2 ns pushes data nets past the ECO's
       0.8 ns, and each becomes an ECO touch. In run r31 the 306 pins already
       over 0.8 ns took 333 of the ECO's touches.
     - serious
     - Recovery only on paths that keep 0.15 ns of setup and never past
       0.8 ns on a net that meets it.
     - The ECO's touched-cell goal and setup in the release build. Run r48:
       347 base pins over 0.8 ns before the ECO (306 in r31), 475 of 57,181
       cells touched (0.83%), ECO setup +0.040 ns.
   * - PW-3
     - Leaves sized until the 150 ps typical clock-pin bar binds give about
       0.23 ns of slew at the slow corner, and clock-to-Q of
       ``sg13g2_sdfrbpq_1`` rises from about 0.435 to 0.488 ns, at paths that
       the floorplan remedies do not reach.
     - serious
     - Today's slow-corner clock slew kept at the registers of the worst
       paths, and setup won back at the path that binds.
     - Sign-off ``slack`` and the power record's tree table (run r34:
       release 1.1's leaves reach 0.11 to 0.13 ns at the slow corner). Run
       r48: setup +0.037 ns at an issue-loop gate enable, clock-pin slew up
       to 0.208 ns at the slow corner on the clock slew check.
   * - PW-4
     - Insertion and port-register skew alone let the tree's mean arrival
       move by about 1 ns, which the chip's single-cycle transfers would lose.
     - serious
     - The registers' mean ``clk`` arrival and the Liberty ``clk`` arcs at
       every corner within 0.05 ns of release 1.1's.
     - Clock latency check (mean against the hand-off's 1.864 ns, and its
       bad case ``check-clock-mean-bad``), and the views' Liberty arcs. The
       first attempt's lighter tree failed it by +0.082 ns (run r34). The
       second kept the mean (+0.027 ns) but its arcs moved by up to
       +0.133 ns at the slow corner (run r35). ``make check-views-handoff``
       now holds the arcs at every corner, with its bad case
       ``check-views-handoff-bad``. Run r40 keeps the mean (+0.042 ns) and
       fails the arcs by up to +0.106 ns; the tree of run r41 came within
       0.061 ns but missed setup. The route stage now trims the routed
       clock's ends: within 0.034 ns on r40's layout (run r45), late end
       within 0.003 ns and early end +0.076 ns in release build r46, whose
       earliest registers had no padding; the current trim also sizes those
       up (run r47). Release build r48 meets it: mean +0.022 ns, every arc
       of both revisions within 0.035 ns.
   * - PW-5
     - A read enable gated by the same-cycle issue decision ends the issue
       loop on ``A_MEN`` (0.32 to 0.97 ns of setup), and a write-back skipped
       whenever the new entry equals the corrected one leaves a corrected
       error in the SRAM.
     - serious
     - Read enables from registers only, and every entry or pointer word
       that D corrected written back.
     - The bench's ECC runs, equivalence, and the issue-loop report at every
       stage. Since the power change after release 1.1 the read enable is ``sweep_done`` and any
       ``head_valid``, both registers (runs r36, r37), and no write-back
       changed.


Spare cells and metal-only fix review
-------------------------------------

After release 1.2 the next two jobs, a base that rebuilds exactly and holds
spare cells (release 1.3), and a change to the register map made in metal
only on that base (release 1.4), were read by one independent reviewer. It
was given the requirements, the plan, both jobs and the run records, and it
looked for ways in which the jobs would break a check, a budget or a mode,
or could not be done with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - The metal fix's ``[frozen]`` layer list named the layers that the
       fix changes. The sign-off reads ``layers`` as the layers that must
       stay, so a fix on Metal2 and Metal3 fails ``frozen`` and TopMetal1
       goes unchecked.
     - serious
     - ``layers`` lists TopMetal1, TopVia1 and every metal and via layer
       that the change does not need. The record names the changed layers.
     - Sign-off ``frozen`` of the metal fix's configuration, with
       ``layers`` from Via3 to TopMetal2: passed on a trial base, where the
       fix changed Metal1 to Metal3 and Via1 to Via2 (run r52). Not yet run
       on a released base.
   * - SP-2
     - Spare scan flops on no chain fail the scan chain trace and the
       floorplan check, which take any unchained scan flop for an error.
     - serious
     - Spare flops stand on no chain. Both scripts count the ``spare_*``
       flops apart and print the count, and each keeps a bad case that an
       unchained flop which is not a spare fails.
     - ``check-scan-shift`` with its bad case ``scan_spare_renamed``, and
       the floorplan check with its bad case ``scan_flop_unchained``, in CI
       and in both builds of run r49 (126 spare flops on no chain, each bad
       case rejected).
   * - SP-3
     - A spare flop with its clock tied off is an unclocked register, which
       the sign-off's ``constrained`` check and CI's constraint check fail.
       A held sink also stops the tree builder.
     - serious
     - Spare flops are clocked from ``clk``, go to the nearest leaf with
       every other sink, and are held only after the tree is built.
     - CI's constraint check and ``signoff --early`` on the placed base
       with spares, and sign-off ``constrained`` (19 of 19 items) in both
       builds of run r49.
   * - SP-4
     - Two release builds and separate repeats of every stage do not fit
       one session (about 3 h 20 min a build, the route stage alone about
       73 minutes).
     - serious
     - Mirroring, the pass that varied, runs in a session of its own in
       every stage, and only the repair stage is repeated on its own. Every
       other stage is compared stage by stage between builds of the release
       commit, and the second release build may run in a later session.
     - The repair stage's eight repeats before and after the change, and
       the stage-by-stage table of run r49: equal through the repair stage,
       the global route equal by content, and the route stage not yet
       repeating (the detailed router's incremental runs).
   * - SP-5
     - The sign-off's mutant draw need not reach the one or two expressions
       of the ``CONFIG`` write check, and searching for a seed that does
       would choose the test to suit the result.
     - minor
     - A ``[[fault]]`` in the metal fix's configuration plants the base's
       behaviour back into the patched RTL and must fail the bench.
     - Sign-off ``faults`` of the metal fix's configuration: the fault
       ``config_write_answered_done`` fails the bench (run r50, function
       only; the layout was tried on a trial base in run r52).
