# Zojila-SF

Zojila-SF is the inclusive snoop filter of a quad-core processor, built for IHP SG13G2 at
133.3 MHz. It tracks every line of the four 16 KB L1 data caches in 3,072 entries (1.5x
coverage), in two address-interleaved lookup banks of six ways each, and back-invalidates a
victim in the cores that hold it before the requester's fill is released. Requests enter on
four core channels, results leave on one lane per bank to the L2 controller, and a byte-serial
register ring on its own 25 MHz clock holds the slot table, the tracker shares and the ECC
counters.

![Placement of zojila_sf, run r11](runs/placement.png)

The block is not signed off. This revision is the trial netlist: the full RTL passes its
testbench, and the design is placed. The clock tree, routing, GDS and the full sign-off run
are later work.

## Targets and results

| target | specification | result | run and commit |
| --- | --- | --- | --- |
| lookups per cycle, sustained interleaved workload | at least 1.75 | 1.93 | bench `test=workload`, run of d0f41c7 |
| latency, request accepted to result, no contention | at most 6 cycles | 6 (5 without a release due) | bench `test=latency`, run of d0f41c7 |
| mutants caught by the bench | at least 85% of 30, 70% of 20 control | 93% (28 of 30), 90% (18 of 20) | `signoff run --only mutants`, run of df0e388 |
| synthesized logic cells (buffers and ties out) | about 31,000 | 34,814 at `TRACKER_DEPTH` 8 | `runs/first_synthesis.rst`, 8d9ae32 |
| placed cells | | 55,630 (incl. ties, scan and repair buffers) | r11, 2853860 |
| setup WNS, slow corner, placed, ideal clocks | no worse than -0.375 ns at placement | -0.020 ns (TNS -0.097 ns) | r11, 2853860 |
| hold WNS, placed, ideal clocks | 0 | -0.229 ns at macro `B_DIN`, repair after the tree | r11 |
| outline | about 1.5:1 at 53% starting utilization | 2364.5 x 1576.3 um core, 53.1% | r11 |
| global-route overflow after placement | 0 | 899 edges | r11 |
| clock insertion, skew, clock slew | 3.0 ns, 0.6 ns, 0.5 ns | first tree: 3.26 ns, 0.66 ns, 0.175 ns; macros not yet early | r14, 2853860 |
| hold buffers | under 10% of cell area | not built yet | |
| static IR drop | 3% per rail | not run yet | |
| DRC, LVS, full sign-off | SIGNOFF PASS | not run yet | |

Figures of the bench come from `signoff run --only lock,design,bench,mutants`; the flow's
figures are in `runs/runs.csv`, with a record of each run that decided something.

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
| `make test` | the CI run: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the constraint, macro and supply checks, the floorplan check and its rejected bad case, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan, grid, global and detailed placement, each stage saving a database under `build/zojila_sf/` |
| `make cts`, `repair`, `grt`, `route` | clock trees with the latency trim, timing repair on the trees, global routing with antenna repair, fillers and detailed routing |
| `make final`, `gds` | final database, DEF, netlist and SPEF, then the GDS merged with the cells' and SRAMs' layouts |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/zojila_sf.toml` in full (both modes, slow and fast corners) and every own check beside its bad case; hours, outside CI |
| `make model` | both Murphi models, and one run with each rule removed that must fail (about 15 minutes, outside CI) |

`.ci/run` calls `make test`.

## Open items

- Clock tree: the first tree (r14) misses insertion (3.26 ns) and skew (0.66 ns) because the
  gated branches and the macros are not balanced against the free-running registers; the
  macros are not yet clocked early, and its setup WNS is -1.557 ns at clock gates whose enables
  come from `l2_res1_ready`.
- Routing, antenna repair, GDS, extraction and the full sign-off in both modes.
- Global-route overflow of 899 edges after placement, mostly nets across bank 1's macro rows.
- Hold at the macros' data inputs, to be repaired after the clock tree.
- The synthesized size is 12% above the planned 31,000 cells at the smallest accepted tracker
  depth (`runs/first_synthesis.rst`).
- Coverage, gate-level simulation, the scan shift simulation, the four-state reset simulation
  and the project's clock, utilization and hold-buffer scripts are not written or run yet.
