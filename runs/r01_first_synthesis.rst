r01: first synthesis
====================

The first ORFS synthesis of the full RTL (``make synth``, ABC area script,
slow-corner Liberty) did not come out of Yosys's ``FSM_EXTRACT`` pass within
five minutes::

  3.9.1. Executing FSM_DETECT pass (finding FSMs in design).
  3.9.2. Executing FSM_EXTRACT pass (extracting FSM from design).

The run was stopped. FSM recoding would also rename state registers, which the
equivalence check and the scan scripts read by name, so ``SYNTH_ARGS = -nofsm``
was set in ``flow/config.mk``. Synthesis then took 47 s.

========================== ===========
figure                     value
========================== ===========
synthesized cells          88,040
ABC buffers in that count  45,576
logic cells (size check)   42,445
registers                  7,182
========================== ===========

The count was 37% above the planned 31,000 at a tracker depth of 16. The RTL
has since been reworked for timing and set to a depth of 8, which gives 34,814
logic cells and 5,908 registers (run synth-depth, recorded in first_synthesis.rst, and the netlist of r06 to r11). The count by unit comes from a
hierarchical synthesis of that RTL, which keeps every module, so it runs 3%
above the flat figure:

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

The hierarchical total is 36,006 cells.

Not checked here: whether the flat and hierarchical netlists place alike.
