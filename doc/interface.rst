Zojila-SF interface
===================

This document gives everything that is seen at the ports and registers of
``zojila_sf``. The testbench and the reference model are written from it.

Every signal is active high unless its name ends in ``_n``. All ports of a
channel belong to ``clk``, except the ring ports, which belong to ``ring_clk``.
A valid/ready transfer happens at a rising edge where both are high. Once
``valid`` is high it stays high, with its payload steady, until the transfer.

Line addresses
--------------

A line address ``addr[26:0]`` is physical address bits 31:5 of a 32-byte line.

======== ======= ============================================
bits     field   use
======== ======= ============================================
0        bank    selects lookup bank 0 or 1
8:1      set     one of 256 sets in the bank
26:9     tag     18-bit tag kept in the entry
======== ======= ============================================

Ports
-----

Core channels (west edge), for core ``c`` = 0 to 3:

======================= ===== ====== ====================================================
port                    dir   width  meaning
======================= ===== ====== ====================================================
``req{c}_valid``        in    1      request offered
``req{c}_ready``        out   1      buffer space, from a register
``req{c}_addr``         in    27     line address
``req{c}_opcode``       in    3      operation, see Opcodes
``req{c}_id``           in    4      request id, returned in the result
``snp{c}_valid``        out   1      back-invalidate offered
``snp{c}_ready``        in    1      core takes the snoop
``snp{c}_addr``         out   27     victim line address
``snp{c}_type``         out   2      snoop type, see Snoop types
``snp{c}_tag``          out   6      ``{bank, slot[4:0]}``, returned on the ack channel
``ack{c}_valid``        in    1      acknowledge of one snoop
``ack{c}_tag``          in    6      tag of the snoop acknowledged
======================= ===== ====== ====================================================

Result lanes (east edge), for bank ``b`` = 0 and 1:

======================= ===== ====== ====================================================
port                    dir   width  meaning
======================= ===== ====== ====================================================
``l2_res{b}_valid``     out   1      result beat offered
``l2_res{b}_ready``     in    1      L2 takes the beat
``l2_res{b}_addr``      out   27     line address of the request
``l2_res{b}_snoop``     out   4      cores that L2 must snoop, bit ``c`` for core ``c``
``l2_res{b}_id``        out   6      ``{core[1:0], id[3:0]}`` of the request
``l2_res{b}_release``   out   1      the fill of this line may be returned to the core
======================= ===== ====== ====================================================

Register ring, clocks, resets and test (south edge):

======================= ===== ====== ====================================================
port                    dir   width  meaning
======================= ===== ====== ====================================================
``ring_in_valid``       in    1      a ring byte is present
``ring_in_data``        in    8      ring byte
``ring_out_valid``      out   1      a ring byte is present
``ring_out_data``       out   8      ring byte
``clk``                 in    1      filter clock, 133.3 MHz
``ring_clk``            in    1      ring clock, 25 MHz, asynchronous to ``clk``
``rst_n``               in    1      reset of the ``clk`` domain, asserted asynchronously
``ring_rst_n``          in    1      reset of the ``ring_clk`` domain, asserted asynchronously
``test_mode``           in    1      0 in functional use; 1 bypasses the reset synchronizers
``scan_en``             in    1      scan shift enable, also the clock gates' test enable
``scan_in``             in    9      chain inputs, chain 8 on ``ring_clk``
``scan_out``            out   9      chain outputs; tied low in the RTL, stitched by the flow
======================= ===== ====== ====================================================

The top level has two parameters. ``TRACKER_DEPTH`` (8 to 24) sets the
pending victims per bank, and ``RING_NODE_ID`` (default 1) is the node's
address on the ring.

Request channel
---------------

Opcodes
~~~~~~~

====== =============== ========= ================================================
code   name            allocates effect on the entry of the line, for core ``c``
====== =============== ========= ================================================
0      read shared     yes       ``c`` is added to the presence bits
1      read unique     yes       ``c`` becomes the only holder, unique hint set
2      upgrade         yes       as read unique
3      evict clean     no        ``c`` is removed from the presence bits
4      write back      no        as evict clean
5      lookup only     no        none
6, 7   reserved        no        treated exactly as lookup only
====== =============== ========= ================================================

An allocating request that misses takes an entry in its set (see Allocation).
A non-allocating request that misses changes nothing. An entry whose last
presence bit is removed becomes invalid in the same update. After read
shared, the unique hint is set when ``c`` is then the only holder and cleared
otherwise. After evict clean or write back it is cleared.

Snoop mask
~~~~~~~~~~

The result's ``snoop`` field tells L2 which cores it must snoop.

================================== ============================================
case                               ``snoop``
================================== ============================================
set has its broadcast flag         ``4'b1111``, for every opcode
read shared, read unique, upgrade  presence bits of the hit entry without ``c``
evict clean, write back            0
lookup only, reserved              presence bits of the hit entry
miss                               0
================================== ============================================

Ordering and acceptance
~~~~~~~~~~~~~~~~~~~~~~~

Each core has a 4-entry request buffer. ``req{c}_ready`` comes from a
register: it is low during reset and during the reset sweep, and then high
whenever an entry is free for the next edge. Requests of one core to one bank
are looked up in the order in which they were accepted. Requests of one core
to different banks, and requests of different cores, may be looked up in any
order, subject to the rules below. A request waits in its buffer, without
limit, while:

- its line is the victim of a tracker entry that still awaits acks, or is the
  victim that the commit stage hands to the tracker in this cycle;
- an allocating lookup to its set is in the read, decode or select stage (this
  holds for every opcode);
- it may allocate and its set has an occupied tracker entry, whose fill is
  still held, or a reservation by another core (see Fairness);
- it may allocate and its core already holds its share of the bank's tracker
  slots, counting its allocating lookups in flight, or no tracker slot is free
  beyond the allocating lookups in flight. An allocating request (opcode 0 to
  2, hit or miss) is in flight from the edge that issues it until it leaves
  the commit stage;
- its core has no result-lane entry free in its bank;
- an older request of the same core to the same bank is waiting.

Because the next request's bank is not known when ``ready`` is registered, a
core whose four entries all wait for one bank stops its own channel. Only that
core is affected.

Slots
~~~~~

Both banks follow one 32-slot frame. The slot counter runs from 0 to 31 and
advances every cycle once the reset sweep is over. Slots 7, 15, 23 and 31
are back-invalidate slots. Every other slot has an owning core, given by the
slot table register. In each cycle and bank, the slot's owner issues first if
its oldest request for the bank can go on. Otherwise the slot passes to the
next core after the owner, in increasing core number modulo 4, that can go
on. In a back-invalidate slot, a release that is due goes first, and the
cores are then tried starting from core ``slot / 8``. A slot that no core can
use takes a release that is due.

A lone request is therefore looked up in the cycle after it is accepted, or
one cycle later when that cycle is a back-invalidate slot with a release due.

Fairness
~~~~~~~~

When allocating requests are refused only because their set is closed (by an
allocating lookup in the read, decode or select stage, an occupied tracker
entry or the commit stage's victim) and the bank holds no reservation, the bank
reserves the set for one of those cores. Cores take reservations in turn: the
first refused core counting from the core after the last one that held a
reservation in the bank gets it (core 1 after a reset). While the reservation
stands, allocating requests of other cores to that set are refused.

The reservation is cleared when the reserving core's request issues, or in a
cycle in which the set is open but that request still cannot issue (its core's
share or result-lane entries are used up, for example after its share is
written to 0). A new reservation can be taken from the next cycle on.

A request refused because its set is closed therefore waits for the victims
pending in the set, and it is overtaken by at most one allocating lookup of
each other core into that set, three at most, each of which can add a victim.
This bound holds while the waiting request passes its other checks whenever a
reservation is taken, while every reserving core's request can issue when its
set opens, and while the bank's reservation is not held for another set. The
bank holds one reservation. While it is held for another set, the waiting
request can be overtaken in its own set by any number of allocating lookups,
until that reservation is cleared. For example, when cores 0 and 1 keep allocating into a full set
and core 2 sends one allocating request to it, core 2's lookup issues after at
most one more lookup of each of cores 0 and 1.

Result channel
--------------

Every accepted request gives exactly one result beat on the lane of its bank,
with ``addr`` and ``id`` of the request. The beat has ``release`` high, except
when the request allocated an entry whose way held a valid line (the victim).
Then ``release`` is low, the victim is back-invalidated, and a second beat with
the same ``addr`` and ``id``, ``snoop`` 0 and ``release`` high follows once
every core that held the victim has acknowledged it. L2 must not return the
fill to the core before it has seen ``release`` high for that request.

Beats leave each lane in the order in which their lookups were committed.
Each lane holds 13 entries: two belong to each core, four are shared by all
cores, and one belongs to releases. A request issues only if its core has one
of its own entries or a shared entry free. A core's beats use its own two
entries first, and shared entries only beyond two. When one of its beats
leaves, a shared entry is freed if the core held more than two entries before
the beat left, and otherwise one of its own. ``l2_res{b}_valid`` stays high
with its beat until ``l2_res{b}_ready``.

Latency
~~~~~~~

Latency is counted in ``clk`` edges from the edge that accepts the request to
the edge that raises its beat's ``valid``. With no other traffic it is 5, or 6
when the first slot after acceptance is a back-invalidate slot with a release
due. The specification's limit is 6.

Snoop and ack channels
----------------------

Snoop types
~~~~~~~~~~~

====== ==============================================
code   type
====== ==============================================
0      invalidate
1      invalidate with write-back (unique hint set)
2, 3   reserved, never sent
====== ==============================================

A victim is snooped on the channel of every core in its presence bits, once
each. ``snp{c}_tag`` names the tracker slot. The core acknowledges with one
beat of ``ack{c}_valid`` carrying the same tag. An ack whose tag names no slot
that awaits that core's ack is ignored. Acks have no ready and are always
taken, except during reset, when they are ignored. An ack sampled at ``clk``
edge n is seen by the issue checks and the release choice in the cycle after
edge n+1.

Rules for the cores
~~~~~~~~~~~~~~~~~~~

The filter is correct only if each core obeys these rules.

- A core acknowledges every snoop, and never waits for one of its own requests
  before it does.
- On a snoop of either type, a core that holds the line dirty passes the data
  to L2 on its own write-back path, outside this block, and acknowledges once
  L2 has taken it. The type is only a hint: the unique hint is cleared when
  another core's read shared commits, before L2 has downgraded the holder, so
  a plain invalidate can still find the line dirty. A core whose dirty data
  for the line is already on its write-back path acknowledges once L2 has
  taken it.
- A core sends a write back request only after L2 has taken its data, so L2
  never waits for data on a write back beat. A write back request already
  queued when the snoop arrives is still sent. It then misses in the filter
  and completes with ``snoop`` 0.
- A core with a request outstanding for the snooped line acknowledges at once.
  When the fill or upgrade grant for that request arrives, the core discards
  it and requests the line again.
- A core sends evict clean or write back for each line that it drops, so that
  presence bits are kept exact.

Rules for L2
~~~~~~~~~~~~

L2 handles the beats of each lane in the order in which they leave it. It
snoops the cores in a beat's mask before it sends the fill, and it reads the
fill data when it sends it. It does not act on an allocating beat of a line
whose previous fill has not yet reached its core.

Allocation and victims
----------------------

Each bank has six ways. An allocating request that misses takes the lowest
invalid way of its set. If every way is valid, it takes the way named by the
set's round-robin pointer, and the pointer then advances by one, from 5 back to
0. The replaced line is the victim. It is written into the tracker with its
presence bits as the acks to collect, and snooped with type invalidate with
write-back if its unique hint was set, else invalidate. The new entry holds the
requester alone, with the unique hint set.

A way whose stored word has an uncorrectable error is treated as invalid and
may be taken as the lowest invalid way. The word is not rewritten until the
way is allocated, so each later lookup that reads it from the macro counts it
again until then. Its set's broadcast flag is set in the pointer word, and from
then on, starting with the lookup that finds the error, every lookup in that
set returns ``snoop`` ``4'b1111``, until the next reset sweep. A pointer word
with an uncorrectable error restarts at way 0 with the broadcast flag set.
Single-bit errors are corrected and the corrected word is written back.

A bank holds ``TRACKER_DEPTH`` pending victims. Each core may hold at most
its share (register ``SHARE{c}``) of them, counting its allocating lookups in
flight. A victim's slot is freed when its release beat leaves the commit
stage.

Reset
-----

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer on their own clock. With ``test_mode`` high the
synchronizers pass the ports straight through, so each port must then rise
clear of the recovery and removal window of its clock's rising edge (for
example at a falling edge). A release on the rising edge may load the
registers with other values than their reset values.

==================== ===================================================================
event                effect
==================== ===================================================================
``rst_n`` low        the filter is emptied and the registers take their reset values;
                     ``req*_ready``, ``snp*_valid`` and ``l2_res*_valid`` go low and acks
                     are ignored; the ring node answers every access as not done
``rst_n`` rises      two ``clk`` edges later each bank starts its sweep, writing zeros
                     to all 256 sets of its seven memories (256 cycles); ``req*_ready``
                     rises after the sweep, and the slot counter then starts at 0
``ring_rst_n`` low   the ring node is emptied and ``ring_out_valid`` goes low; an access
                     in progress is dropped with no answer; the registers keep their
                     values, and no register access is made or repeated
``ring_rst_n`` rises two ``ring_clk`` edges later the node takes ring bytes again; bytes
                     offered earlier are dropped. A packet must not start before then.
                     The rest of a packet started earlier would be taken as a new
                     packet.
==================== ===================================================================

Each reset must stay low for at least 160 ns, four ``ring_clk`` periods or
21.3 ``clk`` periods, so that the other clock domain sees it through its own
synchronizer. ``rst_n`` must be asserted together with the reset of the four
L1 caches and of L2's side of both lanes, because a ``clk`` reset forgets
every tracked line and every beat that is still owed.

Register ring
-------------

The ring carries packets of four bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. A packet for this node has ``node`` equal to
``RING_NODE_ID`` and ``response`` 0. Every other byte is passed to
``ring_out`` one ``ring_clk`` cycle later, unchanged. A packet for this node is
taken off the ring, the access is made in the ``clk`` domain, and the node then
sends the response packet. The ring master must keep one packet on the ring at
a time and wait for its response.

====== ================================================================
byte   contents
====== ================================================================
0      ``{write, response, node[5:0]}``
1      register address
2      write data; in the response, the register's value after the access
3      status, 0 in a request; in the response ``{6'b0, error, done}``
====== ================================================================

A response repeats bytes 0 and 1 of the request, with ``response`` 1.
``done`` is 0 when the ``clk`` domain was in reset, in which case nothing was
read or written. Byte 2 and ``error`` are then 0. The node sees ``rst_n``
through a synchronizer, so an access whose last byte comes in the first four
``ring_clk`` cycles after ``rst_n`` rises can still be answered with
``done`` 0. ``error`` is 1, with ``done`` 1, for an address outside the
register map; the access then has no effect and byte 2 is 0.

A write to ``CONFIG``, which is read-only, is answered by revision:

+--------------------------------------------+------------------------------------------------+
| revision                                   | response to a write to ``CONFIG`` (0x13)       |
+============================================+================================================+
| base and ECO revisions of the current RTL, | ``error`` 0, ``done`` 1, byte 2                |
| and releases 1.0 to 1.3                    | ``TRACKER_DEPTH``                              |
+--------------------------------------------+------------------------------------------------+
| the metal fix of release 1.4, built only   | ``error`` 1, ``done`` 1, byte 2 zero, as for   |
| at an older commit                         | an address outside the map                     |
+--------------------------------------------+------------------------------------------------+

In both the write has no effect. A read of ``CONFIG`` is the same in every
revision (``error`` 0, ``done`` 1, byte 2 ``TRACKER_DEPTH``). With the fix the
ring master can tell a misaddressed write from a completed one.

Registers
~~~~~~~~~

All registers are 8 bits in the ``clk`` domain.

========= ============= ===== =============================================================
address   name          type  contents and reset value
========= ============= ===== =============================================================
0x00-0x07 ``SLOT{k}``   rw    owners of slots 4k to 4k+3, two bits each, slot 4k in bits
                              1:0; reset: the n-th slot that is not a back-invalidate slot
                              is owned by core n mod 4; the fields of slots 7, 15, 23 and
                              31 read back as written and are not used
0x08-0x0B ``SHARE{c}``  rw    bits 4:0, tracker share of core c in each bank, reset
                              ``TRACKER_DEPTH``/4
0x0C      ``CORR0``     rc    lookups of bank 0 that corrected a single-bit error
0x0D      ``UNCORR0``   rc    lookups of bank 0 that found an uncorrectable error
0x0E      ``CORR1``     rc    as ``CORR0`` for bank 1
0x0F      ``UNCORR1``   rc    as ``UNCORR0`` for bank 1
0x10      ``INJ_CTRL``  rw    bit 0 arm, bit 1 bank, bits 4:2 memory (0 to 5 a way,
                              6 the pointer); arm clears when the flip is made.
                              Memory 7 selects no memory. The arm then stays set
                              and nothing is flipped.
0x11      ``INJ_BIT0``  rw    bit 7 enable, bits 4:0 first bit of the codeword to flip
0x12      ``INJ_BIT1``  rw    bit 7 enable, bits 4:0 second bit to flip
0x13      ``CONFIG``    ro    ``TRACKER_DEPTH``
========= ============= ===== =============================================================

The error counters, ``INJ_CTRL``, ``INJ_BIT0``, ``INJ_BIT1`` and the fields of
slots 7, 15, 23 and 31 reset to 0. Bits that the table does not name read 0 and
ignore writes.

Error counters saturate at 255 and clear on any write. Each counter counts a
lookup once when at least one of the codewords that it read had an error of
that kind. A lookup takes its set by forwarding, and counts and corrects
nothing, when a lookup of the same set was issued in its bank in any of the
four cycles before it. While armed, the injection flips the enabled bits of the
next codeword that a lookup writes to the chosen memory of the chosen bank, and
then disarms. A lookup writes the hit way for opcodes 0 to 4 even when it does
not change, the way that it allocates, each way that it read with a corrected
error, and the pointer word when the pointer advances, when the lookup sets the
broadcast flag or when the word had an error. The injection's next codeword is
one of these. The reset sweep's writes do not count. Every write of
``INJ_CTRL`` is a new arm, even in the cycle in which an earlier arm's flip is
made: the written value stays until its own flip, and the answer's byte 2 is
that value. A write that lands before an earlier arm's flip replaces that arm,
which then flips nothing.

The codewords are laid out as follows. Two different enabled bits inside a
codeword make an uncorrectable error, one makes a correctable error, and a
bit above the codeword is not flipped.

=========== ================================== ==================================
bits        way word (30-bit codeword)         pointer word (8-bit codeword)
=========== ================================== ==================================
data        17:0 tag, 21:18 presence, 22       2:0 pointer, 3 broadcast flag
            valid, 23 unique hint
check       29:24                              7:4
=========== ================================== ==================================

Shares are used as written. With shares whose sum is above ``TRACKER_DEPTH`` one core can hold back the
others' allocations; the reset values never do.
