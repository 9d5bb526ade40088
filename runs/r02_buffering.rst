r02, r03: fanout buffering before detailed placement
====================================================

The first placement of the full netlist (r02) ran ``repair_design`` alone
before detailed placement and gave a setup WNS of -12.40 ns and a TNS of
-8633 ns over 1,948 endpoints at the slow corner. The worst path ran from an
ingress head register through the bank's issue checks to ``req_ready``, 19.2 ns
long. About a third of that was fanout trees that ``repair_design`` had built
from ``sg13g2_buf_1`` cells::

     4    0.193    1.218    1.264    3.292 ^ fanout15846/X (sg13g2_buf_1)
     6    0.239    0.744    0.813    4.105 ^ fanout15825/X (sg13g2_buf_2)
     7    0.101    0.643    0.726    4.831 ^ fanout15797/X (sg13g2_buf_1)

r03 repeated the repair on the same global placement in two ways, each
followed by ``repair_timing -setup``:

=============================== ================== ================== ===========
repair                          WNS after repair   WNS after setup    TNS after
=============================== ================== ================== ===========
``repair_design``               -12.31 ns          -5.88 ns           -5098 ns
``repair_design -buffer_gain 4`` -6.56 ns           -4.07 ns           -3483 ns
=============================== ================== ================== ===========

Gain buffering builds the trees from stronger buffers, so the flow uses it,
followed by setup repair, ahead of detailed placement. OpenROAD warns that
``-buffer_gain`` is deprecated (RSZ-0149); it still works in this build.

The remaining 4 ns were in the RTL: the issue checks into the ingress queue,
the snoop ports' pick over both trackers, the banks' read address and the E
stage. The RTL was then reworked (r04 onwards).
