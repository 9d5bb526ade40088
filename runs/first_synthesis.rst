First synthesis and tracker depth
=================================

Run ``synth-depth``: ORFS synthesis (``flow/config.mk``: slang front end,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, slow-corner mapping) of the RTL at commit
``8d9ae32``, with ``TRACKER_DEPTH`` set on the command line, counted by
``signoff run --only size`` (logic cells exclude buffers and ties).

============== ============ ============ ===========
TRACKER_DEPTH  logic cells  all cells    registers
============== ============ ============ ===========
8              34,814       42,597       5,908
12             38,643       47,562       6,588
16             about 42,500 (first flow run, earlier RTL: 42,445)
============== ============ ============ ===========

One step of one slot in each bank moves the count by about 960 cells, against the plan's 420.
Each slot is matched against all four cores' waiting requests in the same cycle, and the four snoop
ports each pick over both trackers' slots, so a slot costs about 480 cells per bank. The rest of the
design is also larger than planned, mainly the 13-entry result lanes.

The smallest accepted depth, 8, comes nearest to 31,000, so ``TRACKER_DEPTH`` is set to 8 in the RTL.
The count is then 34,814, 12% above the planned size and well inside the limit of 1.5 times the
ceiling. At depth 8 the reset share is 2 tracker slots for each core in each bank.
