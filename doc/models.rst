Zojila-SF protocol models
=========================

Two Murphi models check the filter's protocol before its RTL is written. The
message model (``model/zsf_protocol.m``) follows every message between the
cores, the filter, the tracker, the result lane and L2, with each lookup taken
as one step. The pipeline model (``model/zsf_bank_pipeline.m``) follows one
bank cycle by cycle through the stages S, R, D, E and M, with the tables that
the issue checks and the forwarding read. ``make model`` runs both through
``model/run.sh``, which generates the verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with three threads under a limit of five minutes.
Output goes to ``build/model/``, with one line per run in ``summary.txt``.

Each core rule and each issue rule is a constant at the top of its model. The
runner checks the models as written, and then once with each rule turned off,
where it expects the counterexample named in the tables below. A run that finds
no error where one is expected fails, as does a time-out or a build error.

Message model
-------------

The model has two cores, one bank with one set of two ways and its pointer,
three lines that all map to that set, a tracker of depth 1, a request buffer of
two entries per core, and one lane entry per core plus one for releases. The
two cores and the three lines are symmetric (Murphi scalarsets).

======================= ============================================================
part                    contents
======================= ============================================================
core                    per line: invalid, shared, exclusive or modified, the data
                        version held, the request outstanding, a discard flag, dirty
                        data on its write-back path, and a write back still to send
request channel         read shared, read unique, upgrade, evict clean, write back,
                        lookup only, in order per core
filter                  tag, presence bits and unique hint per way, the pointer,
                        allocation of the lowest invalid way, else the pointer's way
tracker                 victim line, snoop type, acks to collect, snoops to issue,
                        and the requester's line, core and sequence number
snoop and ack channels  invalidate and invalidate with write-back, one ack each
result lane             beats with snoop mask and release, and release beats, in
                        commit order
L2                      memory version per line, fills held until their release,
                        fills and upgrade grants in flight, the write-back path
======================= ============================================================

A core writes only a line that it holds exclusive or modified, and each write
raises the line's version. A message that its receiver does not expect is an
error: an ack for a slot that awaits no ack of that core, a fill or grant for no
outstanding request, a release beat with no held fill, and an allocating beat
for a line whose fill L2 still holds. L2 checks that the beats of each core
arrive in request order.

The invariants are these.

- At most one core holds a line exclusive or modified, or has its dirty data
  on the write-back path, and then no other core holds it.
- A core holds a line only if a valid entry of the line has its presence bit,
  or a tracker entry awaits its ack for the line, or a beat still in the lane
  will make L2 invalidate it (inclusivity).
- Every copy, every fill and every dirty write-back holds the last written
  version, and L2 holds it whenever no core has the line dirty.
- A valid entry has a presence bit and no other entry has its tag, and a
  victim has no valid entry while its tracker entry is occupied.

Every core has a budget of three requests, and each line can be written once.
Every path of the model therefore ends, and the stuck-state check of rumur
finds any state that is not drained and from which nothing can move. A drained
state has one idle rule, so that it does not count as a deadlock.

Pipeline model
--------------

The model has two cores, one set of two ways with its pointer word, three
lines, a tracker of depth 2 with a share of 1 per core, a request buffer of one
entry per core, one lane entry per core plus one for releases, and a frame of
two slots. Slot 0 belongs to core 0, and slot 1 is the back-invalidate slot,
whose cores are tried from core 1. Every clock edge is one rule, and the cores,
their acks and L2 act between edges in any order.

A second configuration checks the reservation's turn with three cores. It has
one way, two lines, a lane of four entries, and cores that only read shared,
so every miss evicts the other line. The full configuration with three cores
does not finish within five minutes.

In each cycle, in this order:

#. S picks the slot's request by the issue checks of the interface contract,
   all on this cycle's registers, and reads the set and pointer word before
   the write of this cycle.
#. E takes each way and the pointer from the youngest of the lookup in M and
   the last three writes, else from its own read, and forms the hit, victim,
   snoop mask, new entries and new pointer.
#. M writes the changed ways and the pointer, hands the victim to the tracker,
   loads the beat and shifts the write history.

A release takes a stage slot like a lookup, without reading, and frees its
tracker entry in M as it loads the release beat. The cores request lines
(read shared), look up lines and evict lines that they hold. A core acks a
victim at any time after its lookup, drops the line, and discards a fill that
is still owed for it. A core holds a line from the moment L2 takes the beat
with release high.

The model checks the following, in every state or at the commit stage.

- Inclusivity holds as in the message model, against the set in the macros.
- The snoop mask of every read shared and lookup only names every other core
  that holds the line.
- A victim is never the line of an occupied tracker entry, and that line
  keeps its entry until the release.
- An allocating lookup in E never finds an occupied tracker entry or a victim
  in M, so no request reads a set whose victim is still being invalidated.
- The tracker never overflows, and no two ways hold the same tag.
- An allocating request is overtaken by at most two allocating lookups of
  other cores while it waits at the head of its buffer, and by at most five
  with three cores. The count also takes in lookups that pass while the
  request's own lane entry is still held or while it loses the slot's pick in
  an open set. With three cores, for example, a request can be overtaken by
  two lookups while its lane entry is held, by one that wins the slot when the
  set reopens, and then by one reservation of each other core.

Decisions
---------

These points are not settled by the interface contract or the plan, or only by
one of them, and the RTL and the testbench must follow them.

#. A core that holds a line dirty passes the data to L2 and acks only after L2
   has taken it, for both snoop types. The unique hint can be clear while a
   core still holds the line dirty, because the filter clears it when another
   core's read shared commits but the core is downgraded only when L2 acts on
   that beat (case P4).
#. A core with dirty data of the line still on its write-back path acks a
   snoop of that line only after L2 has taken the data. A voluntary write back
   request is sent once L2 has taken the data, so that L2 expects no data with
   any write-back beat.
#. L2 acts on beats in lane order, snoops the cores in the mask before it
   returns a fill, reads the fill's data when it sends the fill, and does not
   act on an allocating beat of a line whose previous fill has not yet reached
   its core. A beat with release low leaves no allocating beat of its line
   behind it before its release beat, because the set stays closed.
#. A core discards the fill or grant of a request that was outstanding when it
   acked a snoop of that line, even when the request had not yet been looked
   up. The fill it discards may then be a valid one, and the filter tracks the
   core without a copy, which is safe and costs the core a second request.
#. Every opcode waits while an allocating lookup of its set is in R, D or E,
   as the interface contract states. The plan's issue checks apply this only
   to allocating requests, which is not enough (case B2).
#. A release issues in S only when the lane's release entry is free and no
   other release is in the pipeline, so at most one release per bank is in
   flight.
#. When several cores are refused in one cycle only because the set is closed,
   the reservation goes to the first of them counting from the core after the
   last holder of a reservation in the bank (core 1 after a reset). In the
   slot's order, two cores that keep reopening the set pass the reservation
   between them and lock a third core out (case B5). A reservation is also
   cleared in a cycle in which its set is open but its core's request cannot
   issue, and a new one can be taken from the next cycle on.
#. The forwarding of the last three writes and of the M stage is needed as
   planned (case B3). The pointer forwarding finds no fault when removed,
   because the set stays closed from the victim's choice until its release
   beat has left M, so no allocating lookup is in flight when the pointer
   advances. It stays in the RTL as planned.

Cases for the testbench
-----------------------

Every case was found by the runner with one rule turned off, and passes with
the rule in place. Lines A, B and C map to one set of a bank, whose six ways
are filled with other lines in the RTL so that the pointer names the victim
given here.

=== ============================================ =============================================================== ===================================
id  rule turned off                              steps                                                           what went wrong
=== ============================================ =============================================================== ===================================
P1  ack without waiting for own requests         Core 0 holds C, core 1 holds B, the set is full. Core 0 reads   deadlock: the fill waits for the
                                                 A, which evicts C. Core 0 waits for its fill of A before it     ack, the ack for the fill
                                                 acks C.
P2  ack after L2 takes the write-back data       Core 0 reads C unique and writes it, core 1 holds B. Core 0     core 1 gets the value of C from
    (case b)                                     reads A, evicting C with invalidate with write-back. Core 0     before the write
                                                 sends C's data to L2 and acks at once. The release goes out,
                                                 and core 1 reads C, which misses, before L2 has the data.
P3  discard a fill overtaken by a snoop          Core 0 reads C and core 1 reads B, filling the set. L2 sends    core 0 holds C, which the filter
    (case a)                                     C's fill to core 0. Core 0 reads A, which evicts C while the    no longer tracks
                                                 fill is in flight. Core 0 acks, then installs the fill.
P4  write back dirty data on a plain invalidate  Core 0 reads C unique and writes it, core 1 holds B. Core 1     the written value of C is lost
                                                 reads C shared, which clears the unique hint, and its beat is
                                                 still in the lane. Core 0 reads A, evicting C with a plain
                                                 invalidate. Core 0 drops its dirty C.
B1  fairness reservation                         Both cores read lines of one full set. Core 1 wins the          core 0 is overtaken more than
                                                 back-invalidate slot each time the set reopens, and every       twice, without bound
                                                 slot of core 0 finds the set closed by core 1's lookup or
                                                 victim.
B2  every opcode waits for allocation in flight  Core 0 holds C and core 1 holds A, the set is full. Core 0      the lookup only's snoop mask is 0
    (case c)                                     reads B (allocating, evicts C). One cycle later core 1 issues   while core 0 still holds C
                                                 lookup only for C. In E it forwards core 0's new entry from
                                                 M and misses C.
B3  forwarding of the third-last write           The set is empty. Core 0 reads B, which allocates way 0. Core   core 0 holds B, which the filter
                                                 1 reads B in the cycle in which core 0's lookup is in M. In E   no longer tracks
                                                 core 0's write is the third-last and is not forwarded, so core
                                                 1 misses and takes way 0 again for B with only its own
                                                 presence bit.
B4  shares that sum to at most the depth         Tracker depth 1 with a share of 1 per core. A request refused   as B1, with the reservation in
                                                 for want of a free tracker slot takes no reservation.           place
B5  reservation in turn                          Three cores, a set of one way. Core 2 reads A. Cores 0 and 1    core 2 is overtaken more than
                                                 read A and B in turn, so each of their lookups evicts the       five times, without bound
                                                 other's line. After each lookup of core 0, core 1 takes the
                                                 reservation, since it comes before core 2 in the order of
                                                 either slot. After each lookup of core 1, core 0 takes it in a
                                                 cycle of slot 0, whose order starts at core 0.
=== ============================================ =============================================================== ===================================

The runner stops case P2 one step early, at the inclusivity check, because
dirty data on the write-back path counts as held. With that data left out of
the check, the same run ends with core 1's stale fill as described.

Case B4 is the limit that the interface contract states for shares above
``TRACKER_DEPTH``. At the reset shares, the share check implies a free slot,
and a refused request always takes the reservation.

Runs
----

The figures below are from one run of ``model/run.sh`` (the ``make model``
recipe) at the commit that added them. Passing runs use three threads. A
counterexample run uses one thread, so it stops at the shortest counterexample
and gives the same figures every time. The whole run took about 22 minutes on
a machine shared with other jobs, where the two longest runs came within 15 s
of the five-minute limit.

=========================================== ================================ =========== ======== =====================================
run                                         size                             states      time (s) result
=========================================== ================================ =========== ======== =====================================
``protocol``                                2 cores, 3 lines, 2 ways,        10,397,345  209      no error
                                            budget 3
``protocol_ack_waits_for_own_request``      budget 2                         42,463      2        P1, deadlock
``protocol_ack_before_write_back``          budget 2                         34,646      1        P2, inclusivity
``protocol_fill_kept_after_snoop``          budget 2                         18,688      1        P3, inclusivity
``protocol_dirty_dropped_on_invalidate``    budget 2                         48,689      3        P4, L2 value of a clean line
``protocol_clean_line_dropped_silently``    budget 2                         71,671      1        no error
``pipeline``                                2 cores, 3 lines, 2 ways,        34,667,280  290      no error
                                            frame 2, depth 2
``pipeline_no_reservation``                 as ``pipeline``                  3,594,065   65       B1, bounded wait
``pipeline_lookup_passes_allocation``       as ``pipeline``                  709,663     12       B2, snoop mask
``pipeline_two_writes_forwarded``           as ``pipeline``                  32,693      0        B3, inclusivity
``pipeline_pointer_not_forwarded``          as ``pipeline``                  34,667,280  287      no error
``pipeline_shares_above_depth``             depth 1                          3,549,772   70       B4, bounded wait
``pipeline_three_cores``                    3 cores, 2 lines, 1 way, read    537,344     5        no error
                                            shared only, wait limit 5
``pipeline_three_cores_slot_order``         as ``pipeline_three_cores``      267,414     5        B5, bounded wait
=========================================== ================================ =========== ======== =====================================

Silent drops of clean lines break nothing in the message model. The presence
bits then name more cores than hold the line, so snoops and masks grow, and
the interface contract keeps evict clean for exact presence bits.

What the models leave out
-------------------------

- The message model takes each lookup as one step, so it does not see the
  pipeline, the slots or the reservation. The pipeline model has read shared,
  evict clean and lookup only, since read unique and upgrade differ from read
  shared only in the merge, and it folds each snoop and its ack into one step.
- Both models have one bank and one set. Requests to different banks and the
  set compare of the issue checks are not covered, and neither is the
  ordering of one core's requests across the two banks.
- ECC, the broadcast flag, error injection, the reset sweep, resets in
  traffic, the register ring and the slot table register are not modelled.
  Pointer writes caused by a corrected or uncorrectable pointer word are
  therefore not checked against the forwarding.
- Lane credits are one entry per core and one for releases, not the thirteen
  of the contract. Four cores, deeper buffers and more than one data write per
  line did not fit within five minutes. Three cores fit only with one way, two
  lines and read shared alone.
- The shares are fixed and there is one set, so a core that passes its other
  checks when it takes the reservation passes them until its request issues.
  A reservation is therefore never cleared in the model while its set is open
  and its core cannot issue. That case (a share written to 0) is left to the
  testbench.
- With two cores the pipeline model does not keep the last holder of the
  reservation. The core that closed the set is then at its share, so only the
  other core can be refused for the set alone, and the turn never decides. The
  model stops with an error if two cores are ever refused for the set alone in
  one cycle.
- L2's own snoops of the cores in the mask are one step of the model, and L2
  is assumed to keep one fill of a line in flight at a time.
- The bounded wait counts overtaking lookups, not cycles, because acks and L2
  may stall without limit. Deadlock is checked only in the message model,
  whose pipeline clock is not modelled.
