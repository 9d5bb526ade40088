r43: the ECO's split buffer kept off the stacks
==============================================

The ECO stage of commit 01d5c27 run on run r40's final database and its
sign-off parasitics, outside a release build, at four threads, then its GDS
(``make eco-gds``) and ``signoff run signoff/zojila_sf_eco.toml`` against
r40's base, also outside a release build.

In run r42 the ECO split the 2-pin net ``_24699_`` (a ``sg13g2_nand2_2`` at
y = 652 um driving a ``sg13g2_buf_4`` at y = 989 um, across bank 0's way 3
and way 4 macros) with a buffer placed halfway, at y = 820 um. That point
lies on way 4's macro, and the legalizer moved the buffer 177 um to the
nearest free row, beside the load, so the driver still drove 336 um::

  slew split: _24699_, 1 loads, buffer at 214.6 820.5 um
  slew_split33255/A                       0.800    0.841   -0.041 (VIOLATED)
  _59575_/Y                               0.800    0.835   -0.035 (VIOLATED)

The split now tries halfway, then 0.4, 0.3, 0.2 and 0.1 of the way from the
driver, and the driver's own place, and takes the first point outside every
macro and its 20 um margin. The base's route stage keeps the plain midpoint,
since its signed-off layout (run r40) was built with it::

  slew split: net33155, 8 loads, buffer at 351.4 1029.7 um
  slew split: _24699_, 1 loads, buffer at 211.4 652.3 um
  eco: final: added 32 delay cells, 234 buffers, 6 diodes, 0 others; resized 90, moved 63, removed 0; 425 of 57260 base cells touched (0.74%, budget 2290)
  eco: routed, slow: setup 0.029 ns, hold 0.133 ns, no slew over its limit
  eco: routed, fast: setup 2.240 ns, hold 0.042 ns, no slew over its limit

.. list-table::
   :header-rows: 1

   * - figure
     - r42
     - r43
   * - pins over 0.8 ns, routed (ECO's extraction)
     - 2 (worst 0.841 ns)
     - 0
   * - setup, hold (slow, fast)
     - +0.029 ns, +0.042 ns
     - +0.029 ns, +0.042 ns
   * - cells touched
     - 425
     - 425

The sign-off of this ECO revision passed every check::

  SIGNOFF PASS zojila_sf_eco: 31 passed; not applicable: rebuilt, levels, faults
  slew/func/slow_1p08V_125C: 0 pins over; worst port_diode_req3_addr_16_/A 0.7969 ns (at most 0.8)
  setup/func/slow_1p08V_125C: 0.028852 ns, g_core[3].u_ingress.head_addr[11]$_DFF_P_/Q to g_core[2].u_ingress.g_queue[2].u_gate.u_cell/GATE
  hold/func/fast_1p32V_m40C: 0.041991 ns, g_bank[0].u_bank.m_view[95]$_DFF_P_/Q to g_bank[0].u_bank.g_way[3].u_way.u_sram.u_macro/B_DIN[23]
  power: 81.31 mW; eco_touched_cells_pct 0.73167 (at most 4)

DRC, LVS, antennas, the frozen tree, ports and grid, equivalence to the
frozen RTL, the gate-level benches and IR drop (0.052%) passed. The worst
transition is 3 ps under the limit, on a port's antenna diode net that the
ECO leaves alone. The project's own checks were not run on this revision,
and the release build r44, which would have run the stage at eight threads,
was stopped in its route stage (below). While the sign-off ran, the trial's
build folder linked r40's ``synth.v``, and a stray ``make eco-gds`` there
started the flow and rewrote that file from the same commit's RTL (it
differs only in the source paths that it names); the equivalence check read
the rewritten file.
