# Zojila-SF

Zojila-SF is the inclusive snoop filter of a quad-core processor, built for IHP SG13G2 at
133.3 MHz. It tracks every line of the four 16 KB L1 data caches in 3,072 entries (1.5x
coverage), in two address-interleaved lookup banks of six ways each, and back-invalidates a
victim in the cores that hold it before the requester's fill is released. Requests enter on
four core channels, results leave on one lane per bank to the L2 controller, and a byte-serial
register ring on its own 25 MHz clock holds the slot table, the tracker shares and the ECC
counters.

![Routed layout of zojila_sf, base revision of run r40](runs/routed.png)

Release 1.1 is declared at commit 489eb3b: one uninterrupted `make signoff SIGNOFF_ARGS=--record`
in a clean clone of that commit, with an empty build folder and eight threads (run r33,
`runs/r33_release_build.rst`), built both revisions, signed them off, ran every own check
beside its bad case and wrote the hand-off views of both. The table below gives its figures,
and beside them those of the base revision of run r40.

- The base revision is signed off: SIGNOFF PASS for `zojila_sf`, and every own check passes.
- The ECO revision is signed off: SIGNOFF PASS for `zojila_sf_eco`, within 0.763% of its 4%
  budget, and every own check passes.

The power recovery that follows release 1.1 (release 1.2, at least 15% less power at the same
function, speed and outline) is not released. Run r40, the release build of commit dd26f9d,
whose flow the current commit keeps, signs off the base revision with 81.24 mW against the
goal of 85.2 mW (19.0% under release 1.1's 100.26 mW), and every own check passes. Two things
keep it from being release 1.2 (Open items). Its ECO revision failed the sign-off's 0.8 ns
transition limit on 11 pins, and the changed ECO stage leaves 2 of them (run r42). Its clock
tree moved the hand-off clock by about 0.1 ns, so it would not drop into the chip in place of
release 1.1 (PW-4). Release 1.1 stays the current release.

The block is laid out on its third floorplan (`doc/floorplan.rst`): each bank's seven SRAMs
stand in a stack at a die edge, bank 0 west and bank 1 east, with the ways in facing pairs
around pin channels that open toward one logic region over the full height, so no wire has to
cross a macro row. The first two floorplans put macro rows across the block's width, and their
wires detoured through the row gaps (runs r17 to r21).

RTL freeze: the RTL is frozen at commit 55ccf17. From there on an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The one change since, for
power after release 1.1 (commit 2a3a5ce, with the power record r34 as its reason), reads the
SRAMs only while a head register holds a request and puts the tracker slots' state and the
snoop ports' rotation behind clock gates; the ECO revision's frozen RTL is the changed RTL.

## Releases

| release | commit | run | base revision (`zojila_sf`) | ECO revision (`zojila_sf_eco`) |
| --- | --- | --- | --- | --- |
| 1.0 | 34beb78 | r31 | SIGNOFF PASS | SIGNOFF OPEN (setup -0.040 ns at one snoop-port register) |
| 1.1 | 489eb3b | r33 | SIGNOFF PASS | SIGNOFF PASS |

## Targets and results

| target | specification | base revision, run r33 | base revision, run r40 | ECO revision, run r33 |
| --- | --- | --- | --- | --- |
| lookups per cycle, sustained interleaved workload | at least 1.75 | 1.93 (bench `test=workload`, RTL) | 1.93 | same RTL |
| latency, request accepted to result, no contention | at most 6 cycles | 6 (bench `test=latency`, RTL) | 6 | same RTL |
| coverage, lines and branches | at least 90% | 100%, 98.8% | 100%, 98.8% | same |
| mutants caught by the bench | at least 85% of 30, 70% of 20 control | 93.3%, 95%; 3 survivors listed | 93.3%, 95%; 3 survivors listed | same |
| synthesized logic cells (buffers and ties out) | about 31,000 | 34,138 at `TRACKER_DEPTH` 8; 58,066 placed | 33,979; 57,260 placed | 58,337 placed |
| outline | about 1.5:1 at 53% starting utilization | 2364.5 x 1576.3 um core, 52.9% at first placement | same | same |
| setup WNS, slow corner, 225 ps uncertainty | 0 | +0.010 ns | +0.010 ns | +0.090 ns |
| hold WNS, 40 ps (base) and 60 ps (ECO) uncertainty | 0 | +0.029 ns (fast) | +0.037 ns (fast) | +0.046 ns (fast) |
| data transition | 1.2 ns (base), 0.8 ns (ECO) | pass | pass | pass (no input port-net pin over 0.8 ns) |
| SRAM pin limits | the SRAMs' own | pass | pass | pass |
| clock transition, every clock-tree pin | at most 0.5 ns | 0.198 ns (`make check-clock-slew`) | 0.244 ns | 0.199 ns |
| clock insertion and skew, registers and SRAMs | 3.0 ns, 0.6 ns | 2.098 ns, 0.575 ns (`make check-clock-latency`) | 2.195 ns, 0.563 ns | 2.094 ns, 0.574 ns |
| SRAMs clocked at the registers' mean | within 0.1 ns, not early | +0.011 ns on average | -0.049 ns on average | +0.010 ns (frozen tree) |
| sign-off clock bars (clock-pin slew at typical, port-register skew) | 150 ps, 0.5 ns | pass (port-register skew 0.324 ns) | pass (port-register skew 0.260 ns) | pass (port-register skew 0.324 ns) |
| hold buffers | under 10% of cell area | 0.69% (`make check-hold-share`) | 0.89% | 0.81% |
| static IR drop | 3% per rail | 0.054% | 0.052% | 0.054% |
| hand-off clock, slow corner: registers' mean and Liberty `clk` arcs (release 1.2 job) | within 0.05 ns of release 1.1 | 1.864 ns; 1.367 to 1.914 ns | +0.042 ns; 1.473 to 2.009 ns (`make check-views-handoff`: 5 of 6 arcs over, up to +0.106 ns) | 1.363 to 1.910 ns |
| power, typical corner, workload activity |  | 100.26 mW | 81.24 mW (goal of release 1.2: at most 85.2 mW) | 100.33 mW |
| equivalence of the netlist to synthesis | pass | pass, with `scan_en` held at 0 and the nine `scan_out` ports not compared | pass, the same exceptions | the same, against the frozen RTL's synthesis |
| equivalence to the RTL (sign-off `rtl`) | pass | pass, with `scan_en` at 0 and `scan_out` not compared; a full proof except 20 of 22,054 compare points (bit 0 of bank 0's `r_addr`, `d_addr`, `e_addr` and `m_addr`, of its twelve result entries' `stored_beat` and of the four cores' ingress `head_addr`), which rest on 64 random runs of 20,000 cycles with no difference | pass, the same exceptions (20 of 22,054 points on random runs) | the same, against the frozen RTL |
| gate-level benches | pass | pass | pass | pass |
| DRC, LVS, antennas | clean | clean, clean, clean; DRC density not checked | clean, clean, clean; DRC density not checked | clean, clean, clean; frozen clock tree, pins, outline, SRAMs and grid pass |
| scan shift, four-state reset, no TopMetal2 | pass | pass, pass, pass | pass, pass, pass | pass, pass, pass |
| nets across a stack | none but clock, reset and scan | 0 (`make check-floorplan-crossing`) | 0 | same |
| global-route overflow | 0 | 0 | 0 |  |
| cells touched by the ECO | at most 4% |  |  | 443 of 58,066 (0.763%): 260 added, 104 resized, 79 moved; and 11 antenna diodes |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Figures from `signoff run` are its own; `runs/signoff.csv` holds those of run r40, written by
`--record`, and release 1.1's stand in its record r33. Those of the project's own checks name
their `make` target. The flow's figures by stage are in
`runs/runs.csv`, with a record of each run that decided something.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `zojila_sf` is the top |
| `tb/` | the self-checking testbench and its transaction-level reference model |
| `model/` | Murphi models of the message protocol and of the bank pipeline |
| `flow/` | ORFS synthesis settings, the SDC of each mode, and the flow's own OpenROAD stages |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, clock slew, clock latency, hold-buffer share, TopMetal2), the layout picture and stage stamps |
| `mk/` | make targets of the project's own checks |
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
| `make test` | the CI run: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the constraint, macro and supply checks, the floorplan check and its rejected bad cases, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan, grid, global and detailed placement, each stage saving a database under `build/zojila_sf/` |
| `make cts`, `repair`, `grt` | the clock trunk, leaf trees, padding and trim; timing repair on the trees; global routing with repair on its parasitics |
| `make route` | fillers, detailed routing and antenna repair, then clock corrections and timing repair by sizing on the extracted layout with incremental routing, and two rounds of the hand-off clock trim on the routed arrivals, in one session |
| `make final`, `gds` | final database, DEF, netlist and SPEF, then the GDS merged with the cells' and SRAMs' layouts |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/zojila_sf.toml` in full (both modes, slow and fast corners), every own check beside its bad case, the ECO revision (`make eco`, `signoff-eco`) and the hand-off views (`make views`); hours, outside CI |
| `make check-floorplan-crossing` | the floorplan check with the count of nets across the bank stacks judged |
| `make views` | GDS, LEF, Liberty at the slow, typical and fast corners (each in a session of its own), netlist, SPEF per corner and SDC per mode, for each revision, in `build/views/` |
| `make check-views-handoff` | each revision's Liberty `clk` tree arcs against release 1.1's at every corner, within 0.05 ns; `make signoff` runs it after the views, beside its bad case `check-views-handoff-bad` |
| `make power-report POWER_STAGE=...` | power of a stage's database (`final`, or `7_cts` and the like on the placement estimate) at the typical corner with the last sign-off's workload activity: by class, by cell type, the clock tree by level, clock gates and SRAM enables |
| `make sram-access-probe` | the workload run of the RTL bench with a probe that counts SRAM reads without a lookup and way writes of unchanged entries |
| `make model` | both Murphi models, and one run with each rule removed that must fail (about 15 minutes, outside CI) |

`.ci/run` calls `make test`.

## Open items

`signoff/pending` lists the misses that the current commit's `make signoff` is known to have,
from run r40 and the ECO trial r42 on its base. Release 1.1 (run r33) is signed off with
nothing open.

- Power recovery (release 1.2, at most 85.2 mW in both revisions). Three attempts were made.
  The first, lighter clock tree levels, read 89.90 mW and missed setup, skew and the hand-off
  clock (r34). The second, leaf drivers sized to their loads, passed every check but the goal
  in a full release build, at 90.85 mW (base) and 90.90 mW (ECO) (r35). The third adds the RTL
  change above and moves clock gates to their registers before the tree (r36, r37). With the
  routing fixes that followed (global routing keeps 20% of Metal3 back, routed leaf sizing, a
  buffer on each routed net over 1.08 ns of slew), its base is signed off at 81.24 mW (run
  r40). The goal is met in the base; the ECO revision is not yet signed off (next item).
- The ECO revision of run r40 failed the sign-off's electrical check: 11 pins over the ECO's
  0.8 ns, 10 of them on one net where the ECO's `repair_design` drove three capture gate
  enables of bank 0 over 400 um with a `sg13g2_buf_1` (1.219 ns), and one 2-pin net at
  0.906 ns. Its slack, frozen checks, power (81.29 mW, goal met), the rest of the sign-off and
  every own check passed. The ECO stage now leaves `sg13g2_buf_1` out and splits routed nets
  over 0.72 ns. Run on r40's base (run r42), it left 2 pins over 0.8 ns on its own extraction
  (worst 0.841 ns, the input of a split buffer) against 11 (1.219 ns). The current commit's
  ECO revision has not been through a full `make signoff`.
- The hand-off clock (PW-4). The registers' mean `clk` arrival stays within 0.05 ns of release
  1.1's (+0.042 ns in r40), but the Liberty `clk` arcs of r40 lie up to 0.106 ns late (slow
  1.473 to 2.009 ns against 1.367 to 1.914 ns), so release 1.2 would not drop into the chip in
  place of release 1.1. `make check-views-handoff` now holds the arcs and fails on r40's
  models. A tree whose trim may move a late gated branch up to the trunk (run r41) brought the
  arcs to within 0.061 ns at every corner (3 of 6 arcs over 0.05 ns), but its base missed
  setup by 0.323 ns on a data path that its routed repair left slow, so the current commit
  keeps r40's tree.
- The sign-off's power takes an SRAM's two enables (`A_MEN` and `A_REN`, `B_MEN` and `B_WEN`)
  as independent signals, although one net drives each pair, so an enable's duty enters
  squared. Release 1.1's 100.26 mW and the goal of 85.2 mW follow the same count. With each
  enable counted once, release 1.1 would read about 113.8 mW and run r37 about 97.3 mW, 14.5%
  less rather than 19.1% (`runs/r36_power_rtl.rst`); run r40 reads within 0.2 mW of r37.
- The base's margins are thin: setup +0.010 ns at bank 0's way 5 hit register, and hold
  +0.037 ns over the 40 ps uncertainty (run r40). The issue-loop cluster of the third
  floorplan's review (FP3-1) is not placed as a group.
- The repair on the extracted base layout runs one round, sizing only after its buffering. A
  second round stopped on the global router's state of the first (RSZ-0074), and a variant
  crashed (r27). In run r41 it left a `sg13g2_buf_2` driving 0.196 pF on the worst path.
- The global router counts about 2 free Metal5 tracks per gcell row over the SRAMs where about
  10 are free, so in the base about 20 input port nets run round through a pin channel (up to
  1,434 um for a 739 um crossing). They meet the base's 1.2 ns. The ECO routes the nets that
  it must mend along their rows (r30); the base flow does not.
- The detailed router leaves clock trunk nets (non-default rule) in pieces when it reroutes
  around them in the ECO, without reporting it (r28, r29, r31; three tap nets in r40). The ECO
  finds them in an extraction of a saved copy and routes them again; the base flow has no such
  check, and its LVS is clean.
- DRC density is not checked by the sign-off deck, and the SRAMs are checked as black boxes.
- The synthesized size is 10% above the planned 31,000 cells at the smallest accepted tracker
  depth (`runs/first_synthesis.rst`).
