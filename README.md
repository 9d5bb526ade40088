# Zojila-SF

Zojila-SF is the inclusive snoop filter of a quad-core processor, built for IHP SG13G2 at
133.3 MHz. It tracks every line of the four 16 KB L1 data caches in 3,072 entries (1.5x
coverage), in two address-interleaved lookup banks of six ways each, and back-invalidates a
victim in the cores that hold it before the requester's fill is released. Requests enter on
four core channels, results leave on one lane per bank to the L2 controller, and a byte-serial
register ring on its own 25 MHz clock holds the slot table, the tracker shares and the ECC
counters.

![Routed layout of zojila_sf, base revision of the release build, run r29](runs/routed.png)

Release 1.0 is declared at commit 8556db0: the release build, run r29, made the figures below
from a clean clone of that history, for both revisions. Neither revision is signed off. The
base revision's sign-off is SIGNOFF OPEN with one class open (setup, -0.106 ns on one
issue-loop gate enable). The ECO revision's is SIGNOFF OPEN with two classes open (setup,
-0.050 ns on one snoop-port endpoint, and transition, 22 input port-net pins over its 0.8 ns).
Every open item stands in `signoff/pending` with its figure and cause, and is listed at the end
of this file.

The block is laid out on its third floorplan (`doc/floorplan.rst`): each bank's seven SRAMs
stand in a stack at a die edge, bank 0 west and bank 1 east, with the ways in facing pairs
around pin channels that open toward one logic region over the full height, so no wire has to
cross a macro row. The first two floorplans put macro rows across the block's width, and their
wires detoured through the row gaps (runs r17 to r21).

The release build ran in a clean clone with an empty build folder, at eight threads
(`runs/r29_release_build.rst`). `make gds` ran first at commit c4b0905, and `make signoff
SIGNOFF_ARGS=--record` then at 90ad2b8, which found the base's stages up to date and ran the
base revision's sign-off and own checks. Its ECO stage stopped on a router error (DRT-0352).
After that fix the ECO's sign-off failed on 40,902 Metal2 area errors that the ECO's own
extraction had caused. After the second fix, `make signoff-eco SIGNOFF_ARGS=--record` and
`make views` ran in the same clone at 8556db0. The base's flow files are the same at all three
commits. An uninterrupted `make signoff` from a clean checkout of 8556db0 has not been run;
since every stage repeats exactly at a fixed thread count, it is expected to give the same
figures.

RTL freeze: the RTL is frozen at commit 55ccf17. From there on an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Targets and results

| target | specification | base revision, run r29 | ECO revision, run r29 |
| --- | --- | --- | --- |
| lookups per cycle, sustained interleaved workload | at least 1.75 | 1.93 (bench `test=workload`, RTL) | same RTL |
| latency, request accepted to result, no contention | at most 6 cycles | 6 (bench `test=latency`, RTL) | same RTL |
| coverage, lines and branches | at least 90% | 100%, 98.8% | same |
| mutants caught by the bench | at least 85% of 30, 70% of 20 control | 93.3%, 95%; 3 survivors listed | same |
| synthesized logic cells (buffers and ties out) | about 31,000 | 34,138 at `TRACKER_DEPTH` 8; 58,063 placed | 58,322 placed |
| outline | about 1.5:1 at 53% starting utilization | 2364.5 x 1576.3 um core, 52.9% at first placement | same |
| setup WNS, slow corner, 225 ps uncertainty | 0 | -0.106 ns, 1 endpoint (issue-loop gate enable) | -0.050 ns, 1 endpoint (a snoop-port register) |
| hold WNS, 40 ps (base) and 60 ps (ECO) uncertainty | 0 | +0.029 ns (fast) | +0.018 ns (fast) |
| data transition | 1.2 ns (base), 0.8 ns (ECO) | pass | 22 input port-net pins over 0.8 ns (0.972 ns) |
| SRAM pin limits | the SRAMs' own | pass | pass |
| clock transition, every clock-tree pin | at most 0.5 ns | 0.198 ns (`make check-clock-slew`) | 0.199 ns |
| clock insertion and skew, registers and SRAMs | 3.0 ns, 0.6 ns | 2.098 ns, 0.624 ns (`make check-clock-latency`) | 2.094 ns, 0.622 ns |
| SRAMs clocked at the registers' mean | within 0.1 ns, not early | +0.011 ns on average | frozen |
| sign-off clock bars (clock-pin slew at typical, port-register skew) | 150 ps, 0.5 ns | pass (port-register skew 0.370 ns) | pass (port-register skew 0.369 ns) |
| hold buffers | under 10% of cell area | 0.69% (`make check-hold-share`) | 0.79% |
| static IR drop | 3% per rail | 0.054% | 0.054% |
| power, typical corner, workload activity | | 100.2 mW | 100.3 mW |
| equivalence, gate-level benches | pass | pass | pass (against the frozen RTL), pass |
| DRC, LVS, antennas | clean | clean, clean, clean; DRC density not checked | clean, clean, clean; frozen clock tree, pins, outline, SRAMs and grid pass |
| scan shift, four-state reset, no TopMetal2 | pass | pass, pass, pass | pass, pass, pass |
| nets across a stack | none but clock, reset and scan | 0 (`make check-floorplan-crossing`) | same |
| global-route overflow | 0 | 0 | |
| cells touched by the ECO | at most 4% | | 435 of 58,063 (0.75%): 250 added, 104 resized, 81 moved; and 9 antenna diodes |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (open: slack) | SIGNOFF OPEN (open: slack, electrical) |

Figures from `signoff run` are its own (`runs/signoff.csv`, written by `--record`); those of
the project's own checks name their `make` target. The flow's figures by stage are in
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
| `make route` | fillers, detailed routing and antenna repair, then timing repair on the extracted layout with incremental routing, in one session |
| `make final`, `gds` | final database, DEF, netlist and SPEF, then the GDS merged with the cells' and SRAMs' layouts |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/zojila_sf.toml` in full (both modes, slow and fast corners), every own check beside its bad case, the ECO revision (`make eco`, `signoff-eco`) and the hand-off views (`make views`); hours, outside CI |
| `make check-floorplan-crossing` | the floorplan check with the count of nets across the bank stacks judged |
| `make views` | GDS, LEF, Liberty at the slow, typical and fast corners (each in a session of its own), netlist, SPEF per corner and SDC per mode, for each revision, in `build/views/` |
| `make model` | both Murphi models, and one run with each rule removed that must fail (about 15 minutes, outside CI) |

`.ci/run` calls `make test`.

## Open items

The first four items stand in `signoff/pending` with their figures, causes and the attempts made.

- Base setup: -0.106 ns on the issue loop's enable of core 0's queue 1 gate, from bank 1's
  tracker through 40 stages (r29). A buffer ahead of the issue-loop gates' clock pins met the
  enables at global route (+0.026 ns), but the routed path came out 0.17 ns slower than in run
  r27. The issue-loop cluster of the third floorplan's review (FP3-1) is not placed as a group.
- Register skew 0.624 ns (base) and 0.622 ns (ECO) against 0.6 ns in the own clock latency
  check, with the 5% late derate in the figure; the sign-off's own clock skew figure is
  0.594 ns (base). Four padding passes leave the south band's queue-valid registers earliest; a
  narrower window and more passes were tried (r26, r28) and rejected.
- ECO setup: -0.050 ns at `g_snoop[0].u_snoop_out.snp_addr[9]`, where the ECO's estimate read
  +0.068 ns. The ECO has no repair round on its own extraction.
- ECO transition: 22 input port-net pins over 0.8 ns (0.972 ns). About 20 input nets are routed
  along a pin channel and back instead of straight across their stack, and the ECO may not
  move pins or the grid. The cause of the detours was not found.
- The repair on the extracted base layout runs one round. A second round stopped on the global
  router's state of the first (RSZ-0074), and a variant crashed (r27).
- The detailed router leaves clock trunk nets (non-default rule) in pieces when it reroutes
  around them in the ECO, without reporting it (r28, r29). The ECO finds them in an extraction
  of a saved copy and routes them again; the base flow has no such check, and the base's LVS
  is clean.
- An uninterrupted `make signoff` from a clean checkout of 8556db0 has not been run (see above).
- DRC density is not checked by the sign-off deck, and the SRAMs are checked as black boxes.
- The synthesized size is 10% above the planned 31,000 cells at the smallest accepted tracker
  depth (`runs/first_synthesis.rst`).
