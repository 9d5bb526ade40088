r50: metal fix of the base, function only
=========================================

Release 1.4 answers a write to the read-only ``CONFIG`` (0x13) like an access
outside the register map (interface document, Register ring). The RTL and
the bench stay as released, and make applies two patches from ``eco/`` to
copies in ``build/fix1/src/`` (``make fix1-sources``). The layout stage of the
fix is not written yet, so only the function was run here, on commit
c7c507a's tree with the patches added.

RTL patch
---------

``config_write`` is the write bit with the address 0x13. It is ORed into
``reply_error``, and the ``CONFIG`` value is returned only for a read, so a
write gets byte 2 zero. In gates this is about six cells: within the map only
0x13 has address bits 4, 1 and 0 set, and at a tracker depth of 8 only bit 3
of byte 2 is nonzero. Synthesis of the patched RTL (``make fix1-synth``, 37 s
at four threads) gave 34,121 logic cells against the base's 33,979. The
difference is the tool's variation on the flattened design; ``zsf_regs``
alone grows from 655 to 663 cells.

Bench patch
-----------

The patched bench expects ``error`` 1, ``done`` 1 and byte 2 zero for a write
to ``CONFIG``, leaves its register image unchanged, and the ring run writes
0x5a to ``CONFIG`` and reads it back before it checks every register again.
The reference model holds no registers and is not changed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - bench
     - result
   * - ``signoff run --only design,bench`` (scratch copy)
     - base, as released
     - patched
     - FAIL bench, 15 of 16 items: ``test=ring`` with ``write of read-only
       CONFIG with 5a: status 01 value 08, expected error and done with
       value 0``
   * - ``make ci-fix1`` (``signoff/zojila_sf_fix1.toml``, ``--only
       lock,design,bench``)
     - patched
     - patched
     - PASS lock, design and bench (16 of 16 items, lookups per cycle
       1.9277, idle latency 6 cycles)
   * - ``signoff run signoff/zojila_sf_fix1.toml --only faults``
     - patched, with the RTL patch taken back out
     - patched
     - PASS faults (1 of 1): the fault ``config_write_answered_done`` fails
       the bench in ``test=ring`` with the same message

Not run: coverage, mutants, gate-level simulation, equivalence and every
layout check of the fix. Its ``[frozen]`` layer list (TopMetal1, TopVia1,
Metal5 and Via4 kept) stands until the fix is routed and the record names
the layers that it changes.
