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
signs off the base revision with 81.24 mW against the goal of 85.2 mW (19.0% under release
1.1's 100.26 mW), and every own check passes. Its ECO revision, rebuilt by the changed ECO stage
(split buffers kept off the stacks, run r43), is signed off against that base outside a
release build: SIGNOFF PASS, 81.31 mW, 0.73% of cells touched. Its clock tree moved the
hand-off clock by about 0.1 ns (PW-4). The route stage now trims the routed clock toward
release 1.1's arcs (runs r45 to r47). Run r46, the release build of the first trim, met the
late arcs within 0.003 ns but left the early arcs 0.076 ns late and, on a layout that its
repair stage made differently from r40's at the same thread count, missed setup by 0.260 ns.
The current commit's route stage adds the steps that r46 lacked (padding out above a launching
register short of setup, larger buffers above the earliest register, sizing in each trim round,
and the mending of nets left in pieces). Run on r46's routed layout outside a release build, they
gave every Liberty `clk` arc within 0.030 ns of release 1.1's and passed the sign-off's slack
(+0.031 ns), electrical, clocks, routing, LVS and antenna checks (run r47; DRC and the other
classes were not run on that layout). A `make signoff` of the
current commit has not been run. Release 1.1 stays the current release.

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

`signoff/pending` lists the misses that the current commit's `make signoff` is known to have.
It is empty: the current commit has not been through a full `make signoff`, and the misses of
run r46 are those of an earlier commit. Release 1.1 (run r33) is signed off with nothing open.

- Power recovery (release 1.2, at most 85.2 mW in both revisions). Three attempts were made.
  The first, lighter clock tree levels, read 89.90 mW and missed setup, skew and the hand-off
  clock (r34). The second, leaf drivers sized to their loads, passed every check but the goal
  in a full release build, at 90.85 mW (base) and 90.90 mW (ECO) (r35). The third adds the RTL
  change above and moves clock gates to their registers before the tree (r36, r37). With the
  routing fixes that followed, its base is signed off at 81.24 mW (run r40) and its ECO
  revision at 81.31 mW (run r43, outside a release build). The goal is met in both.
- The hand-off clock (PW-4). The Liberty `clk` arcs of r40 lie up to 0.106 ns late (slow
  1.473 to 2.009 ns against 1.367 to 1.914 ns). Shifting the whole tree was measured three
  ways and rejected (r45: larger leaves cost 2 mW for 0.02 ns, a trunk level less and wider
  trunk wires gained under 0.05 ns). The route stage now trims the ends on the routed
  arrivals. On r40's layout one round brought every arc within 0.034 ns (trial h3 of r45). In
  r46 the late end met within 0.003 ns, but its earliest registers had no padding to remove
  (slow +0.076 ns, typical +0.061 ns). The current commit sizes up such registers' tree
  buffers. On r46's layout (trial h7 of r47) every arc then came within 0.030 ns, and the
  registers' mean 0.012 ns from release 1.1's, outside a release build.
- The base's setup is at the mercy of small changes on bank 0 way 5's capture-to-hit path:
  +0.010 ns in r40, -0.323 ns in r41 and -0.260 ns in r46, whose repair stage mirrored one cell
  more than r40's at the same eight threads and so gave another layout. The path launches
  below the capture gate's padding and passes a `sg13g2_buf_1` on 0.108 pF in r46. The
  current commit's trim removes padding above a launching register short of setup, and each
  trim round sizes cells where setup is short of 0.03 ns, routed with the trim's changes. On
  r46's layout that round and the mending of one open net gave the sign-off's setup +0.031 ns
  and hold +0.030 ns (trial h8 of r47, a subset of the sign-off). A trial that routed the
  sizing in a round of its own stopped on DRT-0206 at a trunk tap net.
- The sign-off's power takes an SRAM's two enables (`A_MEN` and `A_REN`, `B_MEN` and `B_WEN`)
  as independent signals, although one net drives each pair, so an enable's duty enters
  squared. Release 1.1's 100.26 mW and the goal of 85.2 mW follow the same count. With each
  enable counted once, release 1.1 would read about 113.8 mW and run r37 about 97.3 mW, 14.5%
  less rather than 19.1% (`runs/r36_power_rtl.rst`); run r40 reads within 0.2 mW of r37.
- The repair on the extracted base layout runs one round, sizing only after its buffering. A
  second round stopped on the global router's state of the first (RSZ-0074), and a variant
  crashed (r27). In run r41 it left a `sg13g2_buf_2` driving 0.196 pF on the worst path.
- The global router counts about 2 free Metal5 tracks per gcell row over the SRAMs where about
  10 are free, so in the base about 20 input port nets run round through a pin channel (up to
  1,434 um for a 739 um crossing). They meet the base's 1.2 ns. The ECO routes the nets that
  it must mend along their rows (r30); the base flow does not.
- The detailed router leaves clock trunk nets (non-default rule) in pieces when it reroutes
  around them, without reporting it (r28, r29, r31 and three tap nets in r40's ECO; one tap
  net in trial h7 of r47, and DRT-0206 on the same net in h6). The ECO and now the base's
  route stage find them in an extraction of a saved copy and route them again (h8 of r47).
- DRC density is not checked by the sign-off deck, and the SRAMs are checked as black boxes.
- The synthesized size is 10% above the planned 31,000 cells at the smallest accepted tracker
  depth (`runs/first_synthesis.rst`).
