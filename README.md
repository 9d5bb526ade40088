# Zojila-SF

Zojila-SF is the inclusive snoop filter of a quad-core processor, built for IHP SG13G2 at
133.3 MHz. It tracks every line of the four 16 KB L1 data caches in 3,072 entries (1.5x
coverage), in two address-interleaved lookup banks of six ways each, and back-invalidates a
victim in the cores that hold it before the requester's fill is released. Requests enter on
four core channels, results leave on one lane per bank to the L2 controller, and a byte-serial
register ring on its own 25 MHz clock holds the slot table, the tracker shares and the ECC
counters.

![Routed layout of zojila_sf, base revision of run r57](runs/routed.png)

Release 1.2's RTL differs from the current RTL in three ways that a chip can see: the order in
which the fairness reservation passes between cores, a reservation held while its core's share
is 0, and an injection arm lost at an earlier arm's flip. The integration notes give each and
how a chip avoids it.

Run r55's layout, which the sign-off passed, breaks the kit's antenna rule on one SRAM input
(232 against 200 on Metal3) when the metal inside the SRAM is counted on the GDS. Since commit
0871b5b every SRAM input pin and every gate that an SRAM output drives has an antenna diode of
its own (`runs/r56_sram_antenna_diodes.rst`), and since commit 224af9a the route stage's slew
split buffers the SRAM write-data nets that r56 left over their limit. Run r57 built commit
5185ad4 with `make signoff` from a clean clone (`runs/r57_sram_slew_split.rst`). The current RTL
is not signed off:

- Base revision: SIGNOFF FAIL for `zojila_sf`, 27 checks passed. `electrical` fails on one
  item alone, the pending row of r56's SRAM slew miss, under which nothing failed any more
  (worst SRAM write-data pin 0.531 ns against 0.5952 ns). The row is now removed, and the base
  has not been signed off again since.
- Own checks of the base: floorplan, scan shift, four-state reset, clock slew, clock latency,
  hold-buffer share and TopMetal2 pass, with the registers' `clk` skew at 0.593 ns.
- ECO revision: the ECO touched 400 of 59,616 cells by its own count (0.67%), within 4%, and
  its own timing of the routed layout read setup +0.039 ns, hold +0.046 ns (fast) and no slew
  over a limit, the SRAM pins' Liberty limits included. Its sign-off, its own checks and the hand-off views
  had not finished when r57 was recorded. Its pending slew row is removed on the ECO stage's
  own reading.
- Antennas on the GDS, with a copy of the kit's deck in which a driver or diode counts only from
  the metal that joins it: the SRAM input of r55's fault is under 200. Two gates read 201.5
  (a snoop-port register) and 201.4 (inside an SRAM, behind a write-data pin) in r57's base, as
  in r56, under the 220 that such a measurement lets stand but over the 200 of the technology
  LEF. The ECO revision's GDS was still being measured when r57 was recorded. The copy is not part of the sign-off.

Release 1.2 (commit 840482b, run r48) is the last declared release, and is signed off with
nothing open; its RTL has the three faults. Release 1.3, a base that rebuilds exactly with
groups of spare cells for metal-only changes, is not declared: the spare cells are in every
build, but the detailed router can give two results from one database at eight threads (run
r51), so two builds of one commit match only where it takes the same branch. The metal fix of
release 1.4 was tried on an earlier base (run r52), and its make rules (`eco/fix1.mk`) are kept
out of the build and CI; they run at commit 473733a.

The block is laid out on its third floorplan (`doc/floorplan.rst`): each bank's seven SRAMs
stand in a stack at a die edge, bank 0 west and bank 1 east, with the ways in facing pairs
around pin channels that open toward one logic region over the full height, so no wire has to
cross a macro row. The first two floorplans put macro rows across the block's width, and their
wires detoured through the row gaps (runs r17 to r21).

RTL freeze: the RTL is frozen at commit 55ccf17, and an RTL change since needs a reason from a
report, a review or a failing test, written in its commit. Two changes have been made, for power
(commit 2a3a5ce, reason in `runs/r34_power_record.rst`) and for the fairness reservation and the
injection arm (commit 3e5173b, reason in the failing tests of the specification's Verification
plan). The ECO revision's frozen RTL is the current RTL.

## Releases

| release | commit | run | base revision (`zojila_sf`) | ECO revision (`zojila_sf_eco`) |
| --- | --- | --- | --- | --- |
| 1.0 | 34beb78 | r31 | SIGNOFF PASS | SIGNOFF OPEN (setup -0.040 ns at one snoop-port register) |
| 1.1 | 489eb3b | r33 | SIGNOFF PASS | SIGNOFF PASS |
| 1.2 | 840482b | r48 | SIGNOFF PASS | SIGNOFF PASS |

## Targets and results

| target | specification | run r57 base | run r57 ECO | release 1.2 base, run r48 |
| --- | --- | --- | --- | --- |
| lookups per cycle, sustained interleaved workload | at least 1.75 | 1.93 (bench `test=workload`, RTL) | same RTL | 1.93 |
| latency, request accepted to result, no contention | at most 6 cycles | 6 (bench `test=latency`, RTL) | same RTL | 6 |
| coverage, lines and branches | at least 90% | 100%, 98.8% | same | 100%, 98.8% |
| mutants caught by the bench | at least 85% of 30, 70% of 20 control | 93.3%, 95%; 3 survivors listed | same | 93.3%, 95% |
| synthesized logic cells (buffers and ties out) | about 31,000 | 33,776 at `TRACKER_DEPTH` 8 (sign-off's count); 59,616 placed | the same netlist with the ECO's cells | 33,979; 57,181 placed |
| outline | about 1.5:1 at 53% starting utilization, fixed at RTL freeze | 2364.5 x 1576.3 um core, 52.9% at first placement, die 3.7949e+06 um2 | same | same |
| setup WNS, slow corner, 225 ps uncertainty | 0 | +0.029 ns | +0.039 ns (ECO stage's own timing; sign-off not finished) | +0.037 ns |
| hold WNS, 40 ps (base) and 60 ps (ECO) uncertainty | 0 | +0.027 ns (fast) | +0.046 ns (fast, ECO stage's own timing) | +0.018 ns (fast) |
| data transition | 1.2 ns (base), 0.8 ns (ECO); SRAM inputs 0.5952 ns (their Liberty tables) | pass; SRAM write-data pins up to 0.531 ns | no pin over its limit (ECO stage's own timing) | pass |
| clock transition, every clock-tree pin | at most 0.5 ns | 0.229 ns (`make check-clock-slew`) | not run | 0.208 ns |
| clock insertion and skew, registers and SRAMs | 3.0 ns, 0.6 ns | 2.119 ns, 0.593 ns (`make check-clock-latency`) | not run | 2.100 ns, 0.552 ns |
| SRAMs clocked at the registers' mean | within 0.1 ns | -0.055 ns on average | not run | -0.038 ns |
| sign-off clock bars (clock-pin slew at typical, port-register skew) | 150 ps, 0.5 ns | pass (94.6 ps, 0.269 ns) | not finished | pass (107.8 ps, 0.267 ns) |
| hold buffers | under 10% of cell area | 0.90% (`make check-hold-share`) | not run | 0.73% |
| static IR drop | 3% per rail | 0.164% | not finished | 0.050% |
| hand-off clock: registers' mean at slow, Liberty `clk` arcs at every corner | within 0.05 ns of release 1.1 | +0.038 ns; arcs not read (views not written when recorded) | not run | +0.022 ns; arcs within 0.031 ns |
| power, typical corner, workload activity | at most 85.2 mW (release 1.2) | 81.72 mW | not finished | 81.28 mW |
| equivalence of the netlist to synthesis | pass | pass, with `scan_en` held at 0 and the nine `scan_out` ports not compared | the same, against the frozen RTL's synthesis | pass, the same exceptions |
| equivalence to the RTL (sign-off `rtl`) | pass | pass, with `scan_en` at 0 and `scan_out` not compared; a full proof except 20 of 5,936 registers' next states (bit 0 of bank 0's pipeline addresses, result entries and the cores' head addresses), which rest on 64 random runs of 20,000 cycles with no difference | the same, against the frozen RTL | pass, the same exceptions |
| gate-level benches | pass | pass | pass | pass |
| DRC, LVS, antennas (sign-off) | clean | clean, clean, clean; DRC density not checked | not finished | clean, clean, clean |
| antennas on the GDS, metal inside the SRAMs counted | at most 200 (technology LEF) | **miss**: 2 gates at 201.5 and 201.4 on Metal3, one of them inside an SRAM (not a sign-off check) | not finished when recorded | not measured (r55: 232 at an SRAM input) |
| scan shift, four-state reset, no TopMetal2 | pass | pass, pass, pass | not run | pass, pass, pass |
| nets across a stack | none but clock, reset and scan | 0 (`make check-floorplan-crossing`) | same | 0 |
| global-route overflow | 0 | 1 (one gcell), cleared by the detailed router |  | 0 |
| cells touched by the ECO | at most 4% |  | 0.66% by the ECO's count (396 of 59,616): 265 added (240 buffers, 25 delay cells), 78 resized, 53 moved , and 3 antenna diodes |  |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (electrical: a pending row under which nothing fails) | not finished when recorded | SIGNOFF PASS |

Figures from `signoff run` are its own; `runs/signoff.csv` holds the base's figures of run r57 and the ECO revision's of run r56, written by
`--record`. Those of the project's own checks name their `make` target. The flow's figures by
stage are in `runs/runs.csv`, with a record of each run that decided something.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `zojila_sf` is the top |
| `tb/` | the self-checking testbench and its transaction-level reference model |
| `model/` | Murphi models of the message protocol and of the bank pipeline |
| `flow/` | ORFS synthesis settings, the SDC of each mode, and the flow's own OpenROAD stages |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, clock slew, clock latency, hold-buffer share, TopMetal2), the layout picture and stage stamps |
| `mk/` | make targets of the project's own checks |
| `eco/` | the hold and transition ECO's stages and SDC; the metal fix's patches, stages and make rules (`eco/fix1.mk`), which are outside the build and CI and run at commit 473733a |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan and clocking, protocol models, design review, integration notes |
| `runs/` | the table of runs, run records, the layout picture |
| `tests/cases/` | bad inputs that each of the project's own checks must reject |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
slang front end, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
the IHP SG13G2 kit (`$PDK_ROOT`) and the machine's `signoff` command, which is the project's
sign-off. `make model` needs Debian's `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the CI run: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the constraint, macro and supply checks, the floorplan check and its rejected bad cases, the scan chains of the placed netlist traced and shifted beside their bad cases (`make ci-scan`), and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan, grid, global placement with scan stitching and the spare cell groups, and detailed placement, each stage saving a database under `build/zojila_sf/` |
| `make cts`, `repair`, `grt` | the clock trunk, leaf trees, padding and trim; timing repair on the trees; global routing with repair on its parasitics |
| `make route` | fillers, detailed routing and antenna repair, then clock corrections and timing repair by sizing on the extracted layout with incremental routing, and two rounds of the hand-off clock trim on the routed arrivals, in one session |
| `make final`, `gds` | final database, DEF, netlist and SPEF, then the GDS merged with the cells' and SRAMs' layouts |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/zojila_sf.toml` in full (both modes, slow and fast corners), every own check beside its bad case, the ECO revision (`make eco`, `signoff-eco`) and the hand-off views (`make views`); hours, outside CI |
| `make check-floorplan-crossing` | the floorplan check with the count of nets across the bank stacks judged |
| `make views` | GDS, LEF, Liberty at the slow, typical and fast corners (each in a session of its own), netlist, SPEF per corner and SDC per mode, for each revision, in `build/views/` |
| `make check-views-handoff` | each revision's Liberty `clk` tree arcs against release 1.1's at every corner, within 0.05 ns; `make signoff` runs it after the views, beside its bad case `check-views-handoff-bad` |
| `make power-report POWER_STAGE=...` | power of a stage's database (`final`, or `7_cts` and the like on the placement estimate) at the typical corner with the last sign-off's workload activity: by class, by cell type, the clock tree by level, clock gates and SRAM enables |
| `make sram-access-probe` | the workload run of the RTL bench with a probe that counts SRAM reads without a lookup and way writes of unchanged entries |
| `make spare-map` | the map of the spare cell groups in `doc/spare_groups.svg`, from the placed database, with the worst distance from a logic cell to its nearest group |
| `make model` | both Murphi models, and one run with each rule removed that must fail (about 15 minutes, outside CI) |

`.ci/run` calls `make test`.

## Open items

Each row of `signoff/pending` names the items that fail, as `NAME:CHECK:ITEM` or with a `*`
that matches only those items, or the own check's `make` target, and gives the figure and its
cause. Any other failure of the same check then fails the sign-off, and a row under which
nothing fails is removed. The file is empty: r57 removed the two slew rows of r56, and neither
revision has been signed off without them yet.

Known weaknesses:

- The router's antenna check and the sign-off's read the SRAMs' abstracts, which leave out the
  SRAM's own wire behind each pin. Each SRAM input and each gate that an SRAM drives has a diode
  beside it, but the router chooses the layer on which the diode's wire joins, so a gate can
  still count a layer's metal. Measured on the base GDS of r56 and of r57 with the metal inside
  the SRAMs, two gates read 201.5 and 201.4 against 200 on Metal3
  (`runs/r57_sram_slew_split.rst`).
- In r56 the flow's own timing in the route stage read bank 1's result-lane register
  `shared_used[2]`, reached from `l2_res1_ready`, at -0.054 ns, where the sign-off read every
  path met. In r57 both read the issue loop as the worst path (+0.028 and +0.029 ns). The cause
  of r56's difference was not traced.
- The detailed router does not always repeat at eight threads: from one global route database it
  gave two routed databases in r51 (69 nets around core 2's ingress queues). A route stage at one
  thread would take about 14 h. The two builds of r55, at eight and six threads, gave equal
  routed databases, so two builds match where the router takes the same branch.
- The route stage's hand-off limits (latest register 2.100 ns, earliest 1.565 ns) stand for
  release 1.1's slow arcs through a relation measured on r40's layout. The typical and fast arcs
  are held only by the views (`make check-views-handoff`), and the `ring_clk` arcs by nothing.
- The base's setup margin is thin (+0.029 ns in r57) on the issue loop into core 3's queue 2
  clock gate enable, and the path from the L2 lanes' ready inputs into the result-lane registers
  is held by clocking those registers later (15 capture pads in r55).
- The registers' `clk` skew is 0.593 ns in r57's base, 7 ps inside the 0.6 ns limit, and was
  0.594 ns in r55's ECO revision: the ECO's sizing and the
  trunk nets that it mends move the late end from 2.096 to 2.105 ns, and the ECO does not
  trim the frozen tree.
- The sign-off's power takes an SRAM's two enables (`A_MEN` and `A_REN`, `B_MEN` and `B_WEN`)
  as independent signals, although one net drives each pair, so an enable's duty enters
  squared. Release 1.1's 100.26 mW and the goal of 85.2 mW follow the same count
  (`runs/r36_power_rtl.rst`).
- The spare cells take 3.08% of the logic's area at placement, because 100 um of reach over
  this floorplan sets their count (floorplan document, Spare cells).
- The repair on the extracted base layout runs one round, sizing only after its buffering. A
  second round stopped on the global router's state of the first (RSZ-0074, r27).
- The global router counts about 2 free Metal5 tracks per gcell row over the SRAMs where about
  10 are free, so about 20 input port nets run round through a pin channel. The route stage
  routes a port net over the slew margin along its row, and the ECO does the same for the nets
  that it mends.
- The detailed router leaves clock trunk nets (non-default rule) in pieces when it reroutes
  around them, without reporting it. The ECO and the base's route stage find them in an
  extraction of a saved copy and route them again (seven in the ECO of r53, r54 and r55).
- DRC density is not checked by the sign-off deck, and the SRAMs are checked as black boxes.
- The synthesized size is 9% above the planned 31,000 cells at the smallest accepted tracker
  depth (`runs/first_synthesis.rst`).
- The ring tests of the bench still start packets in the first and second `ring_clk` cycles
  after `ring_rst_n` rises, which the interface now forbids. They pass because the bytes left
  over form no header for this node.
- The pipeline model's two-core runs take up to 290 s on a loaded machine, near the five-minute
  limit of a model run.
- The metal fix of release 1.4 (`eco/fix1.mk`, `signoff/zojila_sf_fix1.toml`) runs at commit
  473733a, on the base of the RTL before the mends, and was tried there on a trial base only
  (run r52).
