# Zojila-SF

Zojila-SF is the inclusive snoop filter of a quad-core processor, built for IHP SG13G2 at
133.3 MHz. It tracks every line of the four 16 KB L1 data caches in 3,072 entries (1.5x
coverage), in two address-interleaved lookup banks of six ways each, and back-invalidates a
victim in the cores that hold it before the requester's fill is released. Requests enter on
four core channels, results leave on one lane per bank to the L2 controller, and a byte-serial
register ring on its own 25 MHz clock holds the slot table, the tracker shares and the ECC
counters.

![Routed layout of zojila_sf on the third floorplan, run r23](runs/routed.png)

The block is not signed off. It is laid out on its third floorplan (`doc/floorplan.rst`): each
bank's seven SRAMs stand in a stack at a die edge, bank 0 west and bank 1 east, with the ways
in facing pairs around pin channels that open toward one logic region over the full height,
so no wire has to cross a macro row. The first two floorplans put macro rows across the
block's width, and their wires detoured through the row gaps (runs r17 to r21).

The third floorplan routes globally without overflow and meets setup and hold on global-route
parasitics (run r22). Its first full sign-off (run r23, commit 5ac5d7b) is SIGNOFF FAIL: the
macros' clock buffers had been hung on tree nets below clock gates, so 26 SRAM clock pins
differ from the netlist and the gate-level benches fail, and no repair ran on the extracted
layout, which leaves setup at -0.305 ns on 15 endpoints and 18 pins over the slew limit.
Both are fixed in the flow (commits 142610e to 3069608: ungated tree nets only for the
macros, and the repair on the extracted layout in the routing session). The rebuild with
both fixes (run r24, commit cda034b) passes equivalence, the RTL proof, the gate-level
benches, power, IR drop and clocks; setup misses by 0.390 ns on 45 endpoints of the issue
loop, and 81 pins over the slew limit and 23 SRAM read-data loads remain. DRC, LVS and the
own checks were not run on that layout.

RTL freeze: the RTL is frozen at commit 55ccf17. From there on an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Targets and results

| target | specification | third floorplan: global route (r22), sign-off (r23, commit 5ac5d7b) | first floorplan, best earlier sign-off (r18) |
| --- | --- | --- | --- |
| lookups per cycle, sustained interleaved workload | at least 1.75 | 1.93 (r23, bench `test=workload`, RTL) | 1.93 |
| latency, request accepted to result, no contention | at most 6 cycles | 6 (r23, bench `test=latency`, RTL) | 6 |
| coverage, lines and branches | at least 90% | pass (r23) | 100%, 98.8% |
| mutants caught by the bench | at least 85% of 30, 70% of 20 control | pass (r23); 28 of 30, 19 of 20 at commit aa923f8 | 28 of 30, 18 of 20 |
| synthesized logic cells (buffers and ties out) | about 31,000 | 34,138 at `TRACKER_DEPTH` 8 (same netlist) | 34,138 |
| outline | about 1.5:1 at 53% starting utilization | 2364.5 x 1576.3 um core, 52.9% (r22) | same |
| setup WNS, slow corner, 225 ps uncertainty | 0 | +0.002 ns on global-route parasitics (r22); -0.305 ns routed, 15 endpoints, no repair on the extracted layout (r23) | -4.648 ns, 932 endpoints |
| hold WNS, 40 ps uncertainty | 0 | +0.050 ns at global route (r22); +0.013 ns routed, all corners (r23) | -1.588 ns slow, -1.176 ns fast |
| data transition | at most 1.2 ns | 1.706 ns, 18 pins over (r23) | 3.411 ns, 309 pins over |
| SRAM pin limits | the SRAMs' own | `A_DOUT` load 85.45 fF against 64 fF, 25 pins (r23) | address slew 1.985 ns |
| clock transition, every clock-tree pin | at most 0.5 ns | 0.247 ns, 44,948 readings (r23, `make check-clock-slew`) | 1.364 ns |
| clock insertion and skew, registers and macros | 3.0 ns, 0.6 ns | 2.046 ns, 0.555 ns (r23, `make check-clock-latency`) | 5.266 ns, 2.661 ns |
| macros clocked at the registers' mean | within 0.1 ns, not early | +0.014 ns on average (r23), but on gated tree nets, which is wrong (see below) | 0.16 to 0.31 ns early |
| sign-off clock bars (clock-pin slew at typical, port-register skew) | 150 ps, 0.5 ns | pass (r23) | 724 ps, 1.671 ns |
| hold buffers | under 10% of cell area | 0.86% (r23, `make check-hold-share`) | 0.59% |
| static IR drop | 3% per rail | not measured: no activity (r23) | 0.127% VDD, 0.128% VSS |
| equivalence, gate-level benches | pass | fail: 26 SRAM clock pins on gated nets (r23) | pass |
| DRC, LVS, antennas | clean | clean, clean, clean; DRC density not checked (r23) | clean |
| scan shift, four-state reset, no TopMetal2 | pass | pass, fail (gated SRAM clocks), pass (r23) | pass, pass, pass |
| nets across a stack or macro row | none but clock, reset and scan | 0 (r22, `make check-floorplan-crossing`) | 552 |
| global-route overflow | 0 | 0 edges (r22) | 86 edges |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL (gatesim, equiv, rtl, power, ir, record; open: slack, electrical), listed in `signoff/pending` (r23) | SIGNOFF FAIL |

Runs r22 and r23 use RTL 55ccf17 and eight threads; r22's final build is the flow of commit
cedbc70 through global routing, and r23 routes it with the flow of commit 5ac5d7b.

The flow's figures are in `runs/runs.csv`, the sign-off figures in `runs/signoff.csv`
(written by `signoff run --record`), with a record of each run that decided something.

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

- Run r24 (sign-off without DRC, LVS and the own checks): setup -0.390 ns on the issue
  loop's gate enables, 81 slew pins and 23 SRAM `A_DOUT` loads over, listed in
  `signoff/pending`; `runs/signoff.csv` still holds run r18's figures.
- The SRAMs' clock buffers hang on ungated tree nets since commit 9c441e6. In the build that
  followed, some SRAM clock pins came up to 0.73 ns before the register mean on the
  placement estimate, since the nearest ungated leaves are early; a chain of balancing
  buffers ahead of each SRAM clock buffer is the next step.
- Register skew on the placement estimate is 0.63 ns, just over the 0.6 ns target; routed it
  read 0.555 ns (r23).
- The issue-loop cluster of the third floorplan's review (FP3-1) is not placed as a group;
  the loop meets timing where the timing-driven placer leaves it, with little margin at the
  ingress queue gates' enables.
- DRC density is not checked by the sign-off deck, and the SRAMs are checked as black boxes.
- The synthesized size is 10% above the planned 31,000 cells at the smallest accepted tracker
  depth (`runs/first_synthesis.rst`).
- The hold and transition ECO (`eco/`, `signoff/zojila_sf_eco.toml`) and the hand-off views
  have run on a copy of run r17's database only; they have not run on the third floorplan.
