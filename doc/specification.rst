Zojila-SF specification
=======================

Zojila-SF is the inclusive snoop filter of a quad-core processor. It tracks
every line held in the four 16 KB L1 data caches (2,048 lines of 32 bytes) in
3,072 entries, which is 1.5 times coverage, and tells the L2 controller which
cores it must snoop for each request. Lookups run in two banks interleaved on
line-address bit 0, each with 256 sets of six ways, and each bank completes one
lookup per cycle of ``clk`` (133.3 MHz, 7.5 ns) on IHP SG13G2. When an
allocating request misses in a full set, a victim is chosen, back-invalidated in
the cores that hold it, and the requester's fill is released once every one of
those cores has acknowledged.

Ports, protocols, registers and the outcome of every collision seen at the
ports are given in the Zojila-SF interface, which is binding. This document
explains how the block meets them. The floorplan and the clock tree are in
Zojila-SF floorplan and clocking, and the results of the protocol models are in
Zojila-SF protocol models.

Normal operation
----------------

A request is accepted into its core's 4-entry buffer. Each buffer keeps a head
register for each bank, holding the oldest request of that core for that bank,
so the issue logic reads all candidates straight from flops. Both banks follow
one 32-slot frame. Slots 7, 15, 23 and 31 are back-invalidate slots, and each
other slot has an owning core from the slot table. The owner issues first. If
its head cannot go on, the slot passes in the same cycle to the next core that
can, so a lone request issues in the first cycle after it was accepted.

The bank then works in five stages of one cycle each. Only S can stall a
request, by not issuing it, and nothing after S ever stalls.

===== ======== ===================================================================
cycle stage    work
===== ======== ===================================================================
1     S issue  The chosen head's set drives the read address of the bank's seven
               macros. The issue checks decide in this cycle whether it goes on.
2     R read   The macros read. ``DOUT`` is captured in flops at each macro's pins.
3     D decode Each way slice corrects its word, compares the tag and registers
               the result beside its macro. The pointer word is corrected.
4     E select The six ways are gathered, in-flight updates are forwarded, hit and
               victim are chosen, and the new entry and pointer word are formed.
5     M commit Check bits are encoded, changed and corrected words are written,
               a victim enters the tracker and the result beat enters its lane.
===== ======== ===================================================================

On an idle lane the edge that ends M raises the beat's ``valid``, so a lookup
gives its result 5 cycles after acceptance. When the first slot after
acceptance is a back-invalidate slot with a release due, the release takes it
and the result comes after 6 cycles, which is the specification's limit. With
both banks busy on interleaved traffic the block completes two lookups per
cycle in the 28 core slots of each frame, or 1.75 lookups per cycle, even when
every back-invalidate slot carries a release.

Forwarding
~~~~~~~~~~

A lookup writes into its set at the end of M. The four lookups issued after it have
already read the old set, and the fourth reads in the very cycle of the write,
which the two-port macro does not resolve. We therefore keep the sets of the
last three lookups, with their six entries and pointer word, beside the lookup
in M. Every lookup that passes M is forwarded, whether or not it wrote a word.
In E each way's entry and the pointer word are taken from the youngest of these
four that matches the set, and only otherwise from the read. The set compares
are made a cycle early, in D, and registered, so E only selects. The tag of a
forwarded entry is compared again, because D compared the stale one, and D's
error flags are dropped for a forwarded set so that a read which collided with
a write is never counted as an error. A lookup takes its set by forwarding, and
counts and corrects nothing, when a lookup of the same set was issued in its
bank in any of the four cycles before it.

Issue checks
~~~~~~~~~~~~

The issue checks are the one-cycle loop of the design. They compare the four
heads of a bank with the tracker and with the lookups in flight, all from
registers, and decide in S. Moving any of them a cycle later lets a request
read a set whose victim is still being invalidated.

========================================= ================== ==========================================
check                                     applies to         reason
========================================= ================== ==========================================
line differs from every victim that still every opcode       a core may still hold the victim, so its
awaits acks, and from the victim that M                      snoop mask would be wrong
hands to the tracker in this cycle
set differs from every allocating lookup  every opcode       that lookup's victim is not known yet, and
in R, D and E                                                a lookup of the victim would miss
set differs from every occupied tracker   allocating         a fill is still held in that set, and the
entry, and holds no other core's                             pointer could choose its way
reservation
core is below its tracker share, and a    allocating         one core's misses must not use up the
slot is free beyond those in flight                          tracker that the others need
core has an entry of the result lane      every opcode       the beat leaves M without stalling
reset sweep is over                       every opcode       the memories are not yet valid codes
========================================= ================== ==========================================

A request that does not go on stays in its buffer, and its read is discarded.
Requests of one core to one bank stay in order because only the head of each
bank is offered. Because ``ready`` is registered and the next request's bank is
not known, a core whose four entries all wait for one bank stops its own
channel. Only that core is affected.

When allocating requests are refused only because their set is closed and the
bank holds no reservation, the bank reserves the set for one of those cores.
Other cores' allocating requests to that set are then refused until the
reserving core's request issues. Without it, the owner of slot 0 could win a
reopened set in every frame and lock another core out indefinitely.

The reservation goes to the first refused core counting from the core after
the last holder, not in the slot's order. In slot order, two cores that keep
reopening a set pass the reservation between them, and a third core refused in
the same cycles never gets it. In turn, a waiting request is overtaken by at
most one allocating lookup of each other core into its set, so by three at
most with four cores, as long as the bank's one reservation is not held for
another set. While it is, any number of lookups can overtake the request until
that reservation is cleared. The order is kept apart from the slot pick, and only the
reservation registers depend on it, so the issue loop stays one cycle long.

A reservation is also cleared in a cycle in which its set is open but its
core's request cannot issue. Otherwise a core whose share is written to 0, or
whose result-lane entries stay full, would hold the set closed to every other
core until it could issue again.

Releases and the result lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A back-invalidate slot first goes to a release for the oldest tracker entry
whose acks are all in, and any slot that no core can use also takes a release.
The release passes down the pipeline without reading and leaves M as the
release beat, which frees the tracker slot. A victim whose acks are all in is no
longer matched by line, but its set stays closed to allocation until the
release beat has left, so the pointer can never choose a way whose fill is
still held.

Each bank has a 13-entry result lane. Two entries belong to each core, four are
shared and one belongs to releases. An entry is taken in S and returned when
its beat leaves the lane, which is 6 cycles later when L2 takes beats at once.
One core alone therefore needs six entries to issue in every cycle of a bank,
which its own two and the four shared entries give. With only two entries per
core, two cores alternating between the banks reach 1.33 lookups per cycle
instead of 1.75. The release entry keeps releases moving while every core's
entries wait for L2.

Allocation and victims
----------------------

An allocating request that misses takes the lowest invalid way, else the way
that the set's round-robin pointer names, and the pointer then advances. Every
eviction is therefore deterministic. A valid victim is written into the tracker
with its presence bits as the acks to collect, and a snoop goes to each of those
cores. An entry whose last presence bit is cleared becomes invalid in the same
merge, so it is never chosen as a valid victim with nobody to snoop.

A tracker slot holds the victim's line, its snoop type, the acks still awaited,
the snoops still to send, the requester's core, id and tag (for the release
beat) and its age against the other slots. Each bank holds ``TRACKER_DEPTH``
slots, 8 in the RTL. Each core's share (register ``SHARE{c}``, reset
``TRACKER_DEPTH``/4) bounds the slots that its victims and its allocating lookups in flight may hold
in each bank, so a core that misses continuously cannot hold back the others.

The snoop port of each core picks round-robin among both trackers' slots that
still owe it a snoop, and keeps a 2-entry output buffer. The snoop tag
``{bank, slot}`` comes back on the ack channel and clears that core's bit.

The filter is correct only with the rules in the Zojila-SF interface, Rules
for the cores and Rules for L2. Fills and write-back data never pass through
the block, so these rules settle the races that it cannot see. A
back-invalidate can reach a core before the fill that L2 was allowed to return
for an earlier request, so a core with a request outstanding for the snooped
line acknowledges at once and discards that fill. On a snoop of either type, a
core that holds the line dirty writes it back to L2 on its own write-back path,
outside this block, and acknowledges only once L2 has taken the data. The ack
then never waits for a request that waits on the ack. The snoop type is only a
hint here, because the unique hint is cleared when another core's read shared
commits, before L2 has downgraded the holder, and a plain invalidate can still
find the line dirty (case P4 of the Zojila-SF protocol models). A write back
request is sent only after its data, so L2 never waits for data on a write
back beat. One that was already queued when the snoop arrived misses and
completes with ``snoop`` 0.

L2 handles each lane's beats in order, snoops the cores in a beat's mask
before it sends the fill, and reads the fill data when it sends it. It does not
act on an allocating beat of a line whose previous fill has not yet reached its
core. A beat with ``release`` low never has an allocating beat of its line
behind it before its release beat, because the set stays closed.

ECC
---

Each way word is a 30-bit SEC-DED codeword in the low bits of its 32-bit macro
word. Bits 23:0 hold the entry (tag in 17:0, presence in 21:18, valid in 22,
unique hint in 23) and bits 29:24 hold the six check bits. Bits 31:30 are
written as zero and never read. The pointer word is an 8-bit codeword in the low
bits of the 16-bit macro word, with the pointer in 2:0, the broadcast flag in 3
and four check bits in 7:4.

Both codes are Hsiao codes. Every column of the check matrix has odd weight.
The way code uses the six unit columns for its check bits, the twenty columns of
weight 3 for data bits 0 to 19 and four columns of weight 5 for bits 20 to 23.
The pointer code uses the four columns of weight 3 for its data bits. The
matrices are in ``zsf_way`` and ``zsf_victim``. A single flipped bit gives its own
column as the syndrome and is corrected. Two flipped bits give a non-zero
syndrome of even weight, which matches no column and is reported as
uncorrectable. The all-zeros word is a valid codeword of an invalid entry, so
the reset sweep writes zeros.

A corrected word is written back in M and counted. A way with an uncorrectable
error is taken as an all-zeros (invalid) entry and its set's broadcast flag is
set. That lookup and every later one in that set return all four snoop bits,
which is always safe, until the next reset sweep. An uncorrectable pointer word
restarts at way 0 with the flag set. The injection registers flip chosen bits
of the next codeword that a lookup writes, so that both paths can be tested.

Units
-----

``TRACKER_DEPTH`` is 8, the accepted depth whose synthesized count comes
nearest to the planned 31,000 cells. The counts below are logic cells without
buffers and ties, as the sign-off size check counts them, from the ORFS
synthesis of run ``synth-depth`` (slow-corner mapping, before scan insertion).

=============== ============= ==========
TRACKER_DEPTH   logic cells   registers
=============== ============= ==========
8               34,814        5,908
12              38,643        6,588
16              about 42,500
=============== ============= ==========

At depth 8 the block is 12% above the planned size. One more slot in each
bank adds about 960 cells, against the 420 planned. Each slot is matched
against all four heads of its bank, because the slot can pass to any core in
the same cycle, and each of the four snoop ports picks over both trackers'
slots, so a slot costs about 480 cells per bank. A slot holds 62 bits (27
victim line, 1 type, 4 awaited acks, 4 snoops to send, 2 core, 4 id, 18 request
tag, and the occupied and releasing flags), of which the victim's bank bit is
constant, and ``TRACKER_DEPTH`` - 1 age bits, or 68 flip-flops at depth 8. The
rest of the design is also larger than planned, mainly the 13-entry result
lanes.

A hierarchical synthesis at depth 8, which keeps every module, gives the
count by unit (in the record of run r01). It comes to 36,006 cells, 3% above the flat count.

================================= ======= =========
unit                              cells   registers
================================= ======= =========
two bank pipelines                12,032  1,764
twelve way slices, two pointers   6,177   718
two trackers                      5,092   1,090
four ingress buffers, frame       4,443   712
four snoop ports                  4,312   328
two result lanes                  2,944   1,072
registers, ring node, crossing    1,006   238
================================= ======= =========

The reset share is ``TRACKER_DEPTH``/4, which is 2 slots for each core in each
bank at depth 8, so the reset shares use every slot. The placed database of run
r11 holds 55,630 cells, which include a tie cell for each of the 8,335 tied
pins and the port and repair buffers. The clock tree is not built yet.

Clocks, resets and test
-----------------------

``clk`` runs the whole filter and ``ring_clk`` (25 MHz, asynchronous) runs only
the ring node. The domains meet at one request-and-acknowledge handshake
between ``zsf_ring_node`` and ``zsf_regs``. The address and data are held steady
in flops without reset while an access is pending, and only the two toggles
cross, each through a two-flop synchronizer.

Each domain has its own reset synchronizer, asserted asynchronously and
released on its own clock, and each side sees the other side's reset through a
further synchronizer. Either reset clears both ends of the handshake, its own
end at once and the other end as soon as the other side sees it. A
toggle and the reset that caused it reach the other domain through different
synchronizers and may arrive a cycle apart. Each side therefore acts on a
toggle only two of its own cycles after seeing it, and only while the other
side's reset is still unseen, so a toggle change made by a reset is always
joined by that reset and never starts or completes an access.

A ``clk`` reset empties the filter and returns the registers to their reset
values. It forgets every tracked line and every beat still owed, so ``rst_n``
must be asserted together with the reset of the four L1 caches and of the L2
controller's side of both lanes. A ring access that arrives during it is
answered with ``done`` low. A ``ring_clk`` reset empties the ring node and drops
an access in progress without an answer, and the registers keep their values.

The minimum reset length follows from the slower crossing. The ring side sees
``rst_n`` through its synchronizer within three ``ring_clk`` edges and clears its
end of the handshake at the fourth, which is 160 ns, or 21.3 ``clk`` periods.
The ``clk`` side sees ``ring_rst_n`` within three ``clk``
edges, so the same 160 ns serves both resets. After ``rst_n`` rises, each bank
writes zeros to all 256 sets of its seven macros in 256 cycles, and ``ready``
rises only after this sweep.

Every flip-flop is a scan flip-flop. There are eight chains on ``clk`` and one
on ``ring_clk``, stitched by location after placement, and no chain ends on a
synchronizer's first stage. Register groups with a common load enable are
clocked through ``zsf_clock_gate`` (sg13g2_slgcp_1) with ``scan_en`` on its test
enable. A tracker slot's state and age bits are clocked only on an allocation,
the slot's free, or an ack or snoop taken for it, and a snoop port's rotation
only when it takes a slot. The release mark of a slot stays on ``clk``, since
the pick in S sets it. The macros of a bank read only in cycles in which one of
its head registers holds a request (``sweep_done`` and any ``head_valid``),
because only a lookup issued from a head uses the read. The enable comes from
registers, so the issue loop still ends at ``A_ADDR``. ``test_mode`` makes each
reset synchronizer pass its port straight through. The modes are ``func`` and ``shift``, in which both clocks run at
20 MHz (50 ns).

Timing budget
-------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup
uncertainty. The SRAM figures rest on the kit's Liberty tables, read at the
tree's clock slew of about 0.3 ns. Figures marked as estimates rest on
unplaced logic. Placement has checked them with ideal clocks (see Placed
timing below). The clock-tree run will check them again and has not been made
yet.

Macro read path
~~~~~~~~~~~~~~~

``clk`` to ``DOUT`` is 5.37 ns at a 0.3 ns clock slew and a light load (5.25 ns
at the table's sharpest edge), or 5.64 ns with the 5% late derate. The capture
flop needs about 0.3 ns of setup. We clock the macros about 0.3 ns ahead of the
register mean, inside the 0.6 ns skew limit.

=================================== =========
item                                ns
=================================== =========
period                              7.50
macro clock advance                 +0.30
clk to DOUT with derate             -5.64
capture flop setup                  -0.30
setup uncertainty                   -0.23
left for wire and clock OCV         1.63
=================================== =========

About 1.5 ns is left once OCV on the branches of the tree that the macro and
the flop do not share is taken off. The capture flops therefore stand at the
macro pins and nothing else is placed on this path.

Macro input hold
~~~~~~~~~~~~~~~~

The macros need about 1.1 ns of hold on address and data at the slow corner
and 0.5 ns at the fast one, and about 0.8 ns on the enables. Unusually, the slow
corner sets the delay here. With the 0.3 ns advance and 40 ps uncertainty, data
launched from a register must arrive at least 0.84 ns after that register's
clock. The fastest launch at the slow corner (clock to ``Q`` about 0.4 ns, and
one gate for the injection flip) reaches a macro after about 0.5 ns, so each
such net needs one delay cell of 0.3 to 0.5 ns. At the fast corner the need
is 0.22 ns, which the same cells cover.

=================================== ========== ==========
nets per bank                       count      delay cell
=================================== ========== ==========
read address and enable (shared)    9          yes
write address (shared)              8          yes
write enables (one per macro)       7          yes
data bits of the written words      148        yes
check bits (after the encoder)      40         if short
total, both banks                   344 to 424
=================================== ========== ==========

At about 15 um2 a cell this is 5,000 to 6,900 um2, 0.7% to 1.0% of the cell
area, well under the 10% limit for hold buffers. The shared buses take their
delay once, before they fan out to the seven macros. The ECO's 60 ps hold
uncertainty adds 20 ps to every such path, which these cells mostly absorb.

Stage budgets
~~~~~~~~~~~~~

A flop-to-flop stage has 7.5 ns less 0.225 ns of uncertainty, 0.5 ns clock to
``Q`` and 0.3 ns setup, or 6.5 ns, of which 5% goes to OCV. This leaves about
6.1 ns of logic and wire (estimates).

=================================== ===== ==============================================
stage                               ns    path
=================================== ===== ==============================================
E (select)                          3.8   gather from way slices up to 1 mm away (0.8),
                                          youngest match select (0.5), tag compare
                                          again (0.7), hit and victim choice (0.8),
                                          merge and new entry (1.0)
S (issue checks)                    3.6   heads to tracker and lookups in flight (0.5),
                                          26-bit line compare (0.9), OR over the slots
                                          (0.6), per-core go-on (0.4), owner and round-
                                          robin grant (0.5), head and issue registers (0.7)
S (read address)                    4.4   grant as above (2.9), address select (0.4),
                                          fan-out to the bank's seven macros (0.8),
                                          hold delay cell (0.3)
=================================== ===== ==============================================

E keeps about 2.3 ns of margin and the S checks about 2.5 ns. The read address
ends at a macro, whose address setup is 0.7 ns negative, but it loses the
0.3 ns advance, so it has about 7.2 ns and keeps about 2.5 ns of margin with OCV.
Note that the hold delay cells sit on this path.

Placed timing
~~~~~~~~~~~~~

The placed database of run r11 is timed at the slow corner with ideal clocks,
the functional constraints, 5% OCV and the uncertainties above. The clock tree,
routing and extraction are not run yet, so these figures rest on placement
wire estimates.

=================================== =============================================
figure                              value
=================================== =============================================
setup WNS, TNS                      -0.020 ns, -0.097 ns
worst setup path                    ingress head, issue checks, grant, back into
                                    the same core's queue (6.94 ns against 6.92)
SRAM read address slack             0.32 ns
``A_DOUT`` to capture flop slack    1.05 ns, without the 0.3 ns advance
hold WNS                            -0.229 ns, at the macros' ``B_DIN`` pins
=================================== =============================================

The S stage is far tighter than its estimate, because the grant feeds back
into the head registers and queue of the core that issued. The hold misses
are the macro input paths of Macro input hold, where the placed timing reads a
hold of 0.94 ns at the ideal clock edge. They are repaired once the clock tree
is built.

Ports
~~~~~

The core-side ports have 3.0 ns outside, which leaves about 4 ns inside, so the
first and last registers of each core channel stand near the west edge. The
result lanes have 3.75 ns outside and about 3.4 ns inside, so the lane
registers stand near the east edge. The ring ports have 16 ns of a 40 ns period.
Every output is driven from a register and every input goes to a register
through little logic, so no path runs from an input port to an output port.

Clock insertion
~~~~~~~~~~~~~~~

The tree has 5,908 flip-flops at depth 8, about 150 clock gates and 28 macro
clock pins.
The clock enters at the middle of the south edge and climbs a buffered trunk
up the middle of the logic region, between the two bank stacks, to eight taps
(Zojila-SF floorplan and clocking, Clocking).

=================================== =========================
part                                ns (estimate)
=================================== =========================
port and root buffer                0.2
buffered trunk to the taps          0.8
two distribution levels             0.5
clock gate                          0.35
leaf buffer                         0.25
total                               2.1, limit 3.0
=================================== =========================

The 0.9 ns of margin must also hold the 0.3 ns advance of the macros, which are
clocked from earlier taps rather than delayed further.

Sizes and margins
-----------------

The macros take 1.270 mm2 (twelve 256x32 at 702.83 x 136.97 um, 1.155 mm2, and
two 256x16 at 419.95 x 136.97 um, 0.115 mm2). At depth 8 the cells take
0.708 mm2 at the first placement, counting every flip-flop as a scan flip-flop
and a tie cell for each of the 8,335 tied pins (run r10).

================================ ============================================
figure                           value at depth 8
================================ ============================================
core at 53% utilization          (1.270 + 0.708) / 0.53 = 3.73 mm2
outline at 1.5:1                 2364.5 x 1576.3 um of core (2300 x 1535 in
                                 the plan)
bank stacks                      3 x (37 + 27 + 37) + 37 = 340 of 417 rows,
                                 77 rows under each stack as a south band
logic region between the stacks  2364.5 - 2 x 702.8 = 958.8 um, 958.45 um on
                                 the site grid
west edge                        320 pins (4 cores x 80: request 36, snoop 37,
                                 ack 7), on Metal5 tracks clear of the supply
                                 straps, over the middle of the west stack
east edge                        80 pins, 40 per lane, on Metal5 tracks at the
                                 middle of the east stack
south edge                       42 pins (ring 18, clocks and resets 4,
                                 test 20)
================================ ============================================

The stacks, pin channels and south bands are derived in Zojila-SF floorplan
and clocking, which also gives the two earlier floorplans and why they were
left. The outline is frozen at RTL freeze.

Verification plan
-----------------

The testbench is self-checking. It drives the four cores, L2 and the ring
master as models that obey the interface's rules, and checks each result beat,
snoop and register read against a transaction-level reference model of the
arrays, pointers and ECC counters (``tb/zsf_ref_model.sv``). Each run below is
a plusarg of the one bench, and sign-off runs all of them. Their latest
results, and what has not been run yet, are given in the Zojila-SF design
review.

====================== ======================================================================
run                    covers
====================== ======================================================================
``test=workload``      sustained interleaved traffic from four cores, ``lookups_per_cycle``
                       (at least 1.75), the activity for power
``test=latency``       a lone request at every slot phase, with and without a release due,
                       ``idle_latency_cycles`` (at most 6), an assertion of at most 6
``test=two_cores``     two cores alternating banks with L2 always ready (lane credits)
``test=victims``       back-to-back allocating misses to one full set at spacings of 1 to 5
                       slots, acks held back for many frames, one core missing continuously
                       against the others' throughput and latency, evict of the last holder
                       then allocation, ECC counters staying at zero
``test=review_cases``  directed cases of the second plan review, one case for each
                       counterexample of the protocol models, a core allocating into a set
                       that two or three other cores keep reopening (at most one overtaking
                       lookup per other core), and a reservation whose core's share is
                       written to 0
``test=lanes``         ``l2_res*_ready`` toggling in phase with the slots, every core's and the
                       releases' progress, one core blocked on a stalled bank
``test=ecc``           single and double errors injected in a way and in the pointer word,
                       counters, broadcast flag, clearing by the sweep, ``INJ_CTRL`` written
                       from two edges before to one edge after an earlier arm's flip
``test=ring``          every register through the ring, an address outside the map, bytes for
                       other nodes, each reset alone at each ``ring_clk`` cycle of a write
``test=reset_clk``     ``rst_n`` alone in mid-traffic, at the minimum length, in every ``clk``
                       cycle of a register write, the first requests after it, a ring access
                       during it, and with ``test_mode`` high
``test=reset_ring``    ``ring_rst_n`` alone in mid-traffic, at the minimum length, in every
                       ``clk`` cycle of a register write, bytes offered during it, the first
                       packets after it
``test=reset_both``    both resets overlapping, together at the minimum length, each reset
                       and both from random start states, in every ``clk`` cycle of a
                       register write, the first accesses after them
``test=random``        random traffic from all cores and the ring (``+seed=1``)
====================== ======================================================================

A register access that is answered as done has crossed both synchronizers and
waited two cycles on each side, so the bench checks that its answer starts at
least five ``ring_clk`` cycles after the cycle that takes the request's last
byte. With the bench's clocks it starts after six or seven.

The project's own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a short four-state simulation (Icarus) in which
no control output is unknown after reset, the hold-buffer share, and the clock
slew and insertion delay. ``make signoff`` runs each of them beside a bad input
that it must reject. The protocol models run outside CI with ``make model``.

Reset tests
~~~~~~~~~~~

Every reset in the bench lasts exactly 160 ns, the interface's minimum. The
interface also gives it as 22 ``clk`` periods, which is 165 ns at 7.5 ns, so we
test the shorter reading. The cores and L2 are reset together with ``rst_n``,
as the integration rule asks. Each item below is a named part of a run, and the
part's name leads every error that it reports.

================================================ ============================================
item                                             run and part
================================================ ============================================
``rst_n`` alone in mid-traffic                   ``test=reset_clk``, ``clk_mid_traffic``
``ring_rst_n`` alone in mid-traffic              ``test=reset_ring``, ``ring_mid_traffic``
each reset alone at the minimum length           ``clk_minimum``, ``ring_minimum``
both together at the minimum length              ``test=reset_both``, ``both_minimum``
both overlapping by up to 240 ns                 ``both_overlap``
each reset and both from a random start state    ``both_random_start``
each reset in each cycle of a register write     ``clk_handshake``, ``ring_handshake``,
                                                 ``both_handshake``, and ``test=ring``
a request in the first cycle after ``rst_n``     ``clk_first_access``, ``both_first_access``
a packet in the third cycle after ``ring_rst_n`` ``ring_first_access``, ``both_first_access``
a ring access while ``clk`` is in reset          ``clk_ring_not_done``
bytes offered during the ring reset              ``ring_bytes_in_reset``
``rst_n`` with ``test_mode`` high                ``clk_test_mode``
================================================ ============================================

In mid-traffic, the reset is asserted during a register write in the first
cycle in which requests wait, a snoop and a result beat are offered and acks
are owed. The minimum-length parts assert the reset at eight phases of
``ring_clk``, an eighth of its period apart, which drift against ``clk``. The
random start state is random traffic of random length (20 to 600 cycles), with
random ack delays, snoop and lane stalls and register values, and the reset
then falls at a random point of a register write. The handshake parts assert the
reset at each of 75 points one ``clk`` period apart, from half a ``ring_clk``
cycle before the first byte of a write to the end of its answer.

After each reset the bench checks what the interface states:

- The ports behind a reset are low 0.5 ns after it is asserted and at every
  falling edge of their clock while it lasts.
- After ``rst_n``, ``req*_ready`` is low up to the 258th ``clk`` edge after
  ``rst_n`` rises and high at the 259th, which is two edges of the synchronizer,
  256 of the sweep and one for the register (257 with ``test_mode`` high).
  Requests that wait through the sweep are taken at the next edge. Slot 0 is
  the cycle after the sweep's last write, so four lookups into one bank then
  issue in the slot table's order from slot 2.
- After ``rst_n`` the registers read their reset values, lines that the filter
  held before miss, and no snoop or beat of the old traffic appears.
- After ``ring_rst_n`` alone the registers keep their values, and lookups go on
  committing while it is asserted. A packet must not start in the first or
  second ``ring_clk`` cycle after ``ring_rst_n`` rises, and one that starts in
  the third is served.
- A write that a reset interrupts is read back. After ``rst_n`` it holds the
  reset value, even when the answer said done, because a write answered as
  done lands before the reset, which then clears it. After ``ring_rst_n``
  alone it holds the old or the new value, and the new one if the answer said
  done. A ring reset never lets an answer out after it, and ``rst_n`` alone never
  loses one.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants check draws the same mutants while the RTL stays as it is. Three
of them survive, and no port can show them. The first two are equivalent to the
RTL, which the check's proof does not settle on a design of this size, and the
third cannot show while resets keep the interface's minimum length. The
survivor in ``reply_due`` of the ring node, which let the node answer two cycles
early, is caught by the answer delay check above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no port shows it
   * - ``zsf_tracker.sv:168``, the age bit of slot 2 against slot 7 is
       cleared in every cycle but the allocation of slot 7
     - The bit that marks slot 7 as older than slot 2 stays clear. Slot 2 can
       then pass as the oldest due slot only while slot 7 is due, older and
       passes too, and the release logic takes the highest-numbered slot that
       passes, so slot 7 still goes first.
   * - ``zojila_sf.sv:198``, ``ack_tag_q`` is never reset
     - Every use of the tag is gated by ``ack_valid_q``, which is reset and
       loaded at the same edge.
   * - ``zsf_bank.sv:796``, ``m_valid`` of bank 0 is never reset
     - ``e_valid`` is reset, so ``m_valid`` is clear from the first ``clk``
       edge of a reset, and a reset lasts at least 21 edges. Until that edge
       everything that reads it is held in reset itself, the sweep owns the
       macros' write port, and the forwarding record that it loads is unused
       while ``w1_valid`` is clear.
