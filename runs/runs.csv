run,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,gr_overflow,drc,design_area_um2,utilization_pct,note
r01,be2182a,synthesis,,,,,,,,"FSM extraction did not end in 5 min; -nofsm: 47 s, 42,445 logic cells, 7,182 registers"
synth-depth,8d9ae32,synthesis,,,,,,,,"TRACKER_DEPTH 8: 34,814 logic cells, 5,908 registers; 12: 38,643 (first_synthesis.rst)"
r02,be2182a,detailed placement,-12.400,-8633.4,-0.210,,,2242238,57,"plain repair_design, no setup repair; fanout trees of sg13g2_buf_1"
r03a,be2182a,global placement + repair,-5.883,-5098.0,,,,,,"plain repair_design (-12.307) then repair_timing"
r03b,be2182a,global placement + repair,-4.073,-3482.5,,,,,,"gain buffering (-6.558) then repair_timing"
r04,db965dc,detailed placement,-3.244,-2419.5,-0.288,,,2292490,57,"gain buffering and setup repair in the flow"
r05a,8d9ae32,global placement + repair_design,-5.431,-3637.2,,,,,,"placement without timing, 1,564 failing endpoints"
r05b,8d9ae32,detailed placement,-1.134,-329.7,,,,,,"timing-driven placement (-1.464 after repair_design), 567 failing endpoints"
r06,2853860,detailed placement,-0.013,-0.015,-0.228,1827,,2171176,58,"TRACKER_DEPTH 8, west gap 80 um; global route 9 min 53 s"
r07,2853860,detailed placement,-0.013,-0.015,-0.228,2012,,,,"west gap 80 um, scan walk turning only on stripes with flops"
r08,2853860,detailed placement,-0.380,-65.622,-0.246,1153,,,,"west gap 80 um, routability-driven placement"
r09a,2853860,detailed placement,0.022,0.000,-0.234,859,,,,"west gap 120 um"
r09b,2853860,detailed placement,0.022,0.000,-0.234,899,,,,"west gap 120 um, new scan walk"
r10,2853860,detailed placement,0.022,0.000,-0.234,912,,2165878,58,"west gap 120 um, new scan walk, make place 4 min 15 s on 6 threads"
r11,2853860,detailed placement,-0.020,-0.097,-0.229,899,,2165945,58,"electrical pass after legalization; make place 4 min 18 s, ci-flow from a clean clone 2 min 57 s"
r12,2853860,detailed placement,-0.004,-0.006,-0.246,1932,,,,"west gap 160 um, inner gaps 22.6 um"
r13,2853860,detailed placement,-0.077,-1.196,-0.195,4672,,,,"west gap 120 um, placement density 0.50"
r14,2853860,clock tree,-1.557,-42.622,-0.453,,,2259740,61,"first clock trees, buffer distance 200 um, clusters of 8; clk insertion 2.61 to 3.26 ns, macros 2.79 to 2.98 ns; make cts 45 s on 8 threads (r14_first_tree.rst)"
r15,55ccf17,detailed placement,-0.054,-0.118,-0.192,795,,2163212,58,"no cells in the macro rows' inner gaps; tracker fence stopped global placement (RSZ-2008); global route on the repaired tree: 1,530 edges with 30% held back everywhere, 97 with 15% on Metal4 and Metal5 (r15_routing_channels.rst)"
r16,55ccf17,timing repair on the tree,-0.191,-0.191,0.040,93,,2265332,61,"clock entry buffers and latency trim (50 moves); clk registers 2.394 to 3.207 ns, macros 2.351 to 2.497 ns; 402 hold buffers; worst setup a reset recovery path (r16_tree_trim.rst)"
r17,55ccf17,detailed route and GDS,-3.790,-1327.374,-1.423,86,0,2266689,61,"clock gates beside their first buffer; no repair at global route; router clean after 8 iterations, 401 antenna diodes in three rounds; OpenRCX timing in make final; detours across the macro rows break slew and clock skew (r17_first_route.rst)"
r18,55ccf17,full sign-off,-4.648,-1784,-1.588,,0,2266689,61,"SIGNOFF FAIL: slack, clocks, electrical (OPEN with signoff/pending); DRC and LVS clean; own checks: clock slew 1.364 ns and clock latency 5.266 ns miss, the rest pass (r18_first_signoff.rst)"
r19,55ccf17,detailed placement,0.063,0.000,-0.222,5201,,,,"floorplan revision 2, no unit regions (they overflowed on 53,790 edges in the spine); 570 data nets across the inner rows, 60 stray bank registers (r19_floorplan_revision2.rst)"
r20,55ccf17,global route (stopped in repair),-4.080,-1722.512,-0.711,4847,,,,"hand-built clk trunk, leaf trees, padding and trim: 1.900 to 2.566 ns placed, skew 0.666 ns, macros at the mean; repaired on the tree -0.051 ns; global route overflows across the inner rows (r20_clock_structure.rst)"
r21,55ccf17,global route of a trial floorplan,-2.583,-23.9,0.020,1351,,,,"floorplan revision 3 trial (bank stacks at the west and east edges) against revision 2 at the same stage: -2.378 ns, TNS -1251.7, 4,479 overflowing edges; not in the flow (r21_floorplan_revision3_trial.rst)"
r22,55ccf17,global route (floorplan revision 3),0.002,0.000,0.050,0,,,,"bank stacks at the west and east edges; Metal5 over the SRAMs got global-route capacity only with TopMetal1 as an empty top layer (8,128 to 10 edges on the first build); pins stand in at the stacks during placement; channel buffers fixed at the pin channels' mouths; port nets out of repair; clk 1.597 to 2.230 ns, macros 1.913 to 2.052 ns placed (r22_floorplan_revision3.rst)"
r23,55ccf17,detailed route and full sign-off (floorplan revision 3),-0.305,-1.635,0.013,0,0,970699,42,"SIGNOFF FAIL: SRAM clocks hung below clock gates (equiv, rtl, gatesim, power, ir); setup -0.305 ns and 18 slew pins without repair on the extracted layout; DRC, LVS, antennas, clocks pass; own clock slew 0.247 ns, latency 2.046 ns, skew 0.555 ns (r23_revision3_first_signoff.rst)"
r24,55ccf17,global route (rebuild with ungated SRAM clocks),-0.018,-0.027,0.050,0,,,,"SRAM clock buffers on ungated nets only: SRAM clock pins 1.253 to 2.121 ns against a 1.983 ns register mean, placed; first detailed route stopped on a diode for a dont-touch port net (ODB-0373), restarted (r24_revision3_rebuild.rst)"
r24b,55ccf17,detailed route and sign-off without drc and lvs (rebuild),-0.390,-5.259,,0,,,,"repair on the extracted layout in the routing session (25 cells, 53 nets); equiv, rtl, gatesim, power, ir and clocks pass; setup -0.390 ns (45 endpoints), 81 slew pins, 23 SRAM A_DOUT loads over (r24_revision3_rebuild.rst)"
r25,55ccf17,detailed route and full sign-off (floorplan revision 3),-0.196,-0.713,0.026,0,0,970446,41.6,"SIGNOFF FAIL (open: slack, electrical; record row to remove): kit via resistances in the flow, capture flops at A_DOUT pins (no SRAM pin over its limit), SRAM clocks +0.020 ns on the register mean; two sg13g2_buf_1 from the routed repair on reset nets (2.50 ns slew, 392 fF, shift recovery -0.056 ns); flow read routed setup at nominal capacitance (+0.117 ns); own clock latency skew 0.618 ns (r25_signoff_parasitics.rst)"
r26,55ccf17,global route (padding window 0.45 ns),-0.149,-0.550,-0.219,0,,,,"registers 1.939 to 2.363 ns placed, but SRAM clocks late at the fast corner after global route (hold -1.038 ns before repair, 7 hold buffers); detailed routing stopped on a diode for a held pin-channel net (ODB-0373); abandoned (r26_padding_window.rst)"
r24e,55ccf17,ECO and base views on run r24 (trial),-0.344,,-0.001,,0,,,"ECO touched 382 of 58,015 cells (0.66%); 26 port-net pins over 0.8 ns; fast hold -0.001 ns at 60 ps; views: 11 built and read back (r24_eco_and_views_trial.rst)"
r27,55ccf17,detailed route and sign-off without drc and lvs (routed repair on scaled extraction),-0.084,-0.132,0.031,0,,970577,41.6,"routed repair on sign-off parasitics in one round (52 cells); electrical passes; setup -0.084 ns on 3 issue-loop gate enables, equal to the flow figure; own clock latency skew 0.604 ns; second repair round stopped (RSZ-0074), a placement-estimate variant crashed (r27_routed_repair_parasitics.rst)"
r27e,55ccf17,ECO on run r27 (sign-off subset),-0.041,,0.017,0,0,,,"428 of 58,068 cells touched (0.74%); equiv and frozen pass; hold +0.017 ns at fast with 60 ps; 15 input port-net pins over 0.8 ns (worst 0.857 ns); setup -0.041 ns on one snoop-port endpoint; GDS, DRC, LVS, own checks and views not run (r27_eco.rst)"
r28,55ccf17,global route (trial: later clocks for issue-loop gates; six padding passes; ECO setup rule),-0.123,-0.167,0.045,0,,,,"eight queue gates clocked one buffer later: gate enables +0.026 ns at global route against -0.128 ns; six padding passes moved the whole spread 0.2 ns later (rejected); ECO trials on r27: three clock trunk nets left in pieces by the ECO's router, found and routed again, routed setup -0.005 ns (r28_gate_clock_trial.rst)"
r29,55ccf17,release build: detailed route and full sign-off of the base revision,-0.106,-0.106,0.029,0,0,970644,41.6,"SIGNOFF OPEN (open: slack): setup -0.106 ns on one issue-loop gate enable; DRC, LVS, antennas, electrical, clocks, IR, benches, coverage, mutants pass; own clock latency skew 0.624 ns (r29_release_build.rst)"
r29e,55ccf17,release build: ECO revision and its full sign-off,-0.050,-0.050,0.018,,0,974104,41.8,"SIGNOFF OPEN (open: slack, electrical): 435 of 58,063 cells touched (0.75%) and 9 diodes; setup -0.050 ns at a snoop-port register; 22 input port-net pins over 0.8 ns (0.972 ns); DRC, LVS, frozen, equivalence pass; the first two ECO runs stopped on DRT-0352 and then failed DRC on lost minimum-area patches (r29_release_build.rst)"
r30,55ccf17,detailed route and final (trial from r29's global route: clock edits on routed arrivals; setup repair by sizing alone),0.010,0,0.029,0,,,,"sign-off subset (slack, clocks, electrical, parasitics): setup +0.010 ns, hold +0.029 ns; own clock skew 0.575 ns (0.624 in r29); pin swaps had read +0.034 ns where r29 routed -0.106 ns; DRC, LVS and function checks not run (r30_routed_clock_edits.rst)"
r31,55ccf17,release build: one uninterrupted make signoff of both revisions from a clean clone (commit 34beb78),0.010,0,0.029,0,0,970691,41.6,"SIGNOFF PASS zojila_sf; every own check passes (clock skew 0.575 ns); final.odb bit-identical to trial r30 (r31_release_build.rst)"
r31e,55ccf17,release build: ECO revision and its full sign-off,-0.040,-0.040,0.046,,0,974351,41.8,"SIGNOFF OPEN (open: slack): 441 of 58,066 cells touched (0.76%) and 11 diodes; setup -0.040 ns at snp_addr[9]; no port-net pin over 0.8 ns; DRC, LVS, frozen, equivalence, own checks pass (r31_release_build.rst)"
r32,55ccf17,ECO on the r30 base (= r31's base) with a sizing round on its own extraction; GDS; sign-off without lock/bench/coverage/mutants/record,0.090,0,0.046,,0,974353,,"setup -0.040 -> +0.090 ns (one cell resized after routing); no port-net pin over 0.8 ns with straight guides; DRC, LVS, equiv, frozen, electrical, clocks, routing pass; slack fails only on its pending row; own checks and views not run (r32_eco_routed_sizing.rst)"
r33,55ccf17,release build of release 1.1: one uninterrupted make signoff of both revisions from a clean clone (commit 489eb3b),0.010,0,0.029,0,0,970691,41.6,"SIGNOFF PASS zojila_sf; every own check passes; final.odb bit-identical to r31 (r33_release_build.rst)"
r33e,55ccf17,release build of release 1.1: ECO revision with its sizing round on its own extraction and its full sign-off,0.090,0,0.046,,0,974353,41.8,"SIGNOFF PASS zojila_sf_eco: 443 of 58,066 cells touched (0.763%) and 11 diodes; DRC, LVS, frozen, equivalence, own checks pass; final.odb bit-identical to trial r32 (r33_release_build.rst)"
r34,55ccf17,power record of release 1.1; tree trials T1-T6 at the tree stage from r31's placement; attempt 1 (T1 tree) through final with sign-off parasitics/slack/clocks/power,-0.216,-1.029,0.024,,,,,"sign-off power 89.90 mW against 100.26 (clock network 15.07 against 25.35 mW); setup -0.216 ns, own clock skew 0.856 ns and registers' mean +0.082 ns from the hand-off miss; not taken further (r34_power_record.rst)"
r34-t6c,55ccf17,"power trial: attempt 2 (tree levels sg13g2_buf_16, leaf drivers sized to their loads, no dummy loads; route-stage padding up to three buffers) from r31's placement through final; sign-off parasitics/slack/clocks/power/electrical",0.049,0,0.026,,,,,"sign-off power 90.85 mW (clock network 16.0 mW); own skew 0.588 ns, registers' mean 1.891 ns (+0.027 from the hand-off), clock slew 0.273 ns; DRC, LVS, function checks, ECO and views not run (r34_power_record.rst)"
r35,55ccf17,release build of commit 5609231 (power attempt 2: tree levels sg13g2_buf_16; leaf drivers sized to their loads),0.049,0,0.026,0,0,927850,39.8,"SIGNOFF OPEN zojila_sf: power 90.85 mW over the goal of 85.2 mW, every other check and every own check passes; registers' mean +0.027 ns from the hand-off, but the Liberty clk arcs up to +0.133 ns from release 1.1's (r35_release_build.rst)"
r35e,55ccf17,release build of commit 5609231: ECO revision and its full sign-off,0.063,0,0.040,,0,931290,39.9,"SIGNOFF OPEN zojila_sf_eco: power 90.90 mW; 444 of 57,274 cells touched (0.78%); own checks pass (r35_release_build.rst)"
r36-t7,2a3a5ce,power attempt 3 trial to global route: RTL read enable from the head registers and one clock gate per tracker,-0.038,-0.038,-0.050,27,,,,"flow power estimate 80.23 mW at global route against 89.64 mW for r35 at the same stage; tracker gate tree root with 32 loads; a clock gate's leaf net round the west stack, 2.07 ns clock slew (r36_power_rtl.rst)"
r36-t8,2a3a5ce,power attempt 3 trial to global route: a clock gate per tracker slot,-0.061,-0.061,-0.169,18,,,,"clock leaf nets detour round bank 0's pin channel 2 (r36_power_rtl.rst)"
r36-t9,2a3a5ce,power attempt 3 trial to global route: gates moved to their registers before the taps are chosen,-0.230,-0.297,-0.003,26,,,,"a way's capture gate on the south band tap launches 0.63 ns after its decode gate (r36_power_rtl.rst)"
r36-t10,cca9627,power attempt 3 trial to global route: gates keep their placed tap then move to their registers,-0.127,-0.127,0.050,23,,,,"flow power estimate 80.07 mW; tree mean 2.000 ns against 1.978 ns in r35; no slew, capacitance or fanout miss (r36_power_rtl.rst)"
r37,2a3a5ce,release build of commit abbd5eb (power attempt 3: RTL read enable and clock gating; gates moved to their registers before the tree),-0.003,-0.003,0.034,23,0,931791,40.0,"SIGNOFF FAIL zojila_sf: power 81.12 mW meets the goal; setup -0.003 ns at an issue-loop gate enable, 14 pins over 1.2 ns slew, 5 clock pins over 150 ps at typical, 3 Metal5 shorts (routing, lvs); own clock checks pass, mean +0.034 ns; clk arcs up to +0.085 ns from release 1.1; the ECO stopped on ODB-0373 in its antenna repair (r37_release_build.rst)"
r36-t11,2a3a5ce,global route trial from r37's tree: 100 congestion iterations,-1.278,-4.119,-0.514,8,,,,"before repair only; stopped (r36_power_rtl.rst)"
r36-t12,2a3a5ce,global route trial from r37's tree: Metal2-Metal3 adjustment 0.25,-0.141,-0.141,0.050,3,,,,"issue-loop A_ADDR +1.126 ns; detailed route stopped at 60% of its first pass (r36_power_rtl.rst)"
r38,2a3a5ce,ECO trial on r37's base: antenna repair opens frozen nets,0.083,,0.048,,,,,"one diode on clock net clk_tap_east_north_clock; the stage's own clock-net guard stopped it; sign-off frozen check on its last routed database passed 8 of 8 (r38_eco_antenna_trial.rst)"
r39-t14,2a3a5ce,route trial from t12's global route (Metal2-Metal3 adjustment 0.25) with routed leaf sizing,0.003,0.000,0.041,3,5,,,"5 Metal5 shorts on net _01327_ against a VSS strap at way 4's pin edge; sign-off slack and clocks pass, electrical 4 pins to 1.307 ns (r39_routing_trials.rst)"
r39-t15,2a3a5ce,t14's routed database: violating nets rerouted with new global routes,,,,,2,,,"same net's jog across the strap kept; not adopted (r39_routing_trials.rst)"
r39-t17,2a3a5ce,global route trial: Metal2 adjustment 0.25 and Metal3 0.20,-0.167,-0.167,0.050,2,,,,"no overflow in the first global route; 2 edges one track over after the repairs (r39_routing_trials.rst)"
r39-t19,2a3a5ce,tree trial: leaf buffers sized to 0.10 ns instead of 0.12 ns,,,,,,,,"253 sg13g2_buf_8 leaves against 112; the trim ends at the same registers' mean (2.001 ns) (r39_routing_trials.rst)"
r40,2a3a5ce,release build of commit dd26f9d (routing fixes after r37: global route Metal3 kept 20%; routed leaf sizing; slew split; ECO antenna guard),0.010,0.000,0.037,0,0,927979,39.8,"SIGNOFF PASS zojila_sf: power 81.24 mW against the goal of 85.2 mW; own checks pass, mean +0.042 ns, insertion 1.632 to 2.195 ns; ECO revision and views in r40_release_build.rst"
r41-t21,2a3a5ce,tree trial from r40's placement: buffers above the latest tenth of registers made sg13g2_buf_16 before the padding; three padding passes,-0.727,-3.675,-0.245,,,,,"tree stage only: registers 1.522 to 2.199 ns, mean 1.956 ns (r41_release_build.rst)"
r41-t22,2a3a5ce,tree trial: the same sizing after the trim for registers beyond its window; three padding passes,-0.786,-5.157,-0.299,,,,,"tree stage only: registers 1.512 to 2.196 ns; the cluster buffer ahead of the late gate kept its arrival (r41_release_build.rst)"
r41-t23,2a3a5ce,tree trial: the trim may move a branch from below a tap to the trunk net; three padding passes,-0.045,-0.073,0.050,0,,,,"global route: registers 1.504 to 2.160 ns, mean 1.954 ns, against 1.548 to 2.088 ns in release 1.1 (r41_release_build.rst)"
r41,2a3a5ce,release build of commit 28563b6 (t23's tree),-0.323,-0.334,0.030,0,0,927600,39.8,"SIGNOFF FAIL zojila_sf: setup -0.323 ns at bank 0's way 5 hit register (data path 0.55 ns slower than r40's), one SRAM data pin 0.609 ns against 0.595 ns; power 81.07 mW; clk arcs within 0.061 ns of release 1.1 (3 of 6 over 0.05 ns); stopped in its ECO (r41_release_build.rst)"
r42,2a3a5ce,ECO trial on r40's base: no sg13g2_buf_1; routed nets over 0.72 ns split,0.029,,0.042,,,,,"2 pins over 0.8 ns (worst 0.841 ns at a split buffer's input) against 11 (1.219 ns) in r40's ECO; 425 cells touched (0.74%); no sign-off run (r42_eco_slew_trial.rst)"
r43,2a3a5ce,ECO trial on r40's base: split buffers kept off the stacks,0.029,,0.042,,,,,"no pin over 0.8 ns on the ECO's own extraction (r42: 2 up to 0.841 ns); 425 cells touched (0.74%); no sign-off run (r43_eco_split_trial.rst)"
r45-t24,2a3a5ce,tree trial from r40's placement: every leaf a sg13g2_buf_8,-0.682,-3.476,-0.284,,,,,"tree stage only: registers 1.586 to 2.212 ns against 1.612 to 2.228 ns; clock network 16.29 mW against 14.31 mW (flow's estimate); rejected (r45_handoff_trim.rst)"
r45-h3,2a3a5ce,hand-off clock trim on r40's routed base: one round,0.013,0.000,0.032,,,,,"routed registers 1.528 to 2.124 ns, mean 1.886 ns; models' clk arcs within 0.034 ns of release 1.1 at every corner; flow's final timing, no sign-off (r45_handoff_trim.rst)"
r45-h4,2a3a5ce,hand-off clock trim: second round on h3,0.019,0.000,0.031,,,,,"routed registers 1.528 to 2.093 ns, mean 1.886 ns; flow's final timing, no models, no sign-off (r45_handoff_trim.rst)"
r43-signoff,2a3a5ce,sign-off of r43's ECO revision against r40's base,0.029,,0.042,,0,,,"SIGNOFF PASS zojila_sf_eco (31 checks); worst transition 0.797 ns (limit 0.8); power 81.31 mW; 0.732% of cells touched; own checks not run (r43_eco_split_trial.rst)"
r44,2a3a5ce,release build of commit 01d5c27 (ECO split fix on r40's flow),,,,,,,,"stopped in its route stage to give its cores to r46; synthesis to global routing gave r40's databases bit for bit at eight threads"
r46,2a3a5ce,release build of commit b1675f9 (hand-off trim in two rounds),-0.260,-0.260,0.030,0,0,,,"repair stage differed from r40's at eight threads (one more mirrored cell); SIGNOFF FAIL zojila_sf on slack alone (bank 0 way 5 hit register), 28 classes pass; power 81.25 mW; own checks pass (skew 0.498 ns, mean +0.022 ns); clk arcs: late end within 0.003 ns, early end +0.076 ns (slow) and +0.061 ns (typical); ECO revision SIGNOFF PASS (0.84% touched, ECO stage setup +0.032 ns, hold +0.042 ns); ECO own checks and views not run in the session (r46_release_build.rst)"
r47-h5,2a3a5ce,hand-off trim of commit 6af0c7e on r46's routed base,-0.117,-0.117,0.025,,,,,"two pads above the launching capture registers removed, one decode leaf sized up; routed registers 1.544 to 2.096 ns; flow's final timing, no models, no sign-off (r47_handoff_setup_trial.rst)"
r47-h6,2a3a5ce,sizing round on h5's extraction,0.031,,0.025,,,,,"five cells sized up; figures before routing; detailed routing stopped on DRT-0206 at a trunk tap net (r47_handoff_setup_trial.rst)"
r47-h7,2a3a5ce,hand-off trim and sizing in one round (current route stage) on r46's routed base,0.031,0.000,0.025,,,,,"routed registers 1.544 to 2.096 ns, mean 1.876 ns; flow's final timing, no sign-off (r47_handoff_setup_trial.rst)"
r47-h7-signoff,2a3a5ce,sign-off of trial h7's layout,0.031,,0.025,,,,,"slack, electrical, clocks, antennas, power, IR, benches and equivalence pass; routing and LVS fail on one open trunk tap net (clk_tap_east_north_clock); models' clk arcs within 0.030 ns of release 1.1 (r47_handoff_setup_trial.rst)"
r47-h8,2a3a5ce,mending of nets in pieces on h7's layout,0.031,0.000,0.030,,,,,"one net in pieces found and routed again; sign-off slack (+0.031 ns, hold +0.030 ns), electrical, clocks, routing and antenna pass; LVS pass; DRC and other classes not run (r47_handoff_setup_trial.rst)"
r48-repeats,2a3a5ce,repair stage repeated 18 times from r46's tree database at eight threads,,,,,,,,"mirroring pass inside the stage's session flipped 23942 cells in 9 runs (r46's database) and 23941 in 9 (r40's); the database before the pass was the same in every run compared; the pass alone in a new session gave 23941 in 8 of 8 (r48_release_build.rst)"
r48,2a3a5ce,release build of commit 840482b (release 1.2),0.037,0.000,0.018,0,0,927017,39.8,"SIGNOFF PASS zojila_sf (29 checks): power 81.28 mW against the goal of 85.2 mW; own checks pass (insertion 1.547 to 2.100 ns, skew 0.552 ns, mean +0.022 ns, hold buffers 0.73%); clk arcs within 0.031 ns of release 1.1 (r48_release_build.rst)"
r48-eco,2a3a5ce,ECO revision of r48,0.040,0.000,0.045,,0,931733,40.0,"SIGNOFF PASS zojila_sf_eco (30 checks): 475 of 57181 cells touched (0.825%), 81.37 mW, worst data transition 0.779 ns; own checks pass; clk arcs within 0.035 ns of release 1.1 (r48_release_build.rst)"
r49-repeats,2a3a5ce,repair stage repeated 8 times before and 8 times after mirroring moved to a session of its own,,,,,,,,"from r48's tree database at eight threads: before, 23941 cells mirrored in 4 runs and 23942 in 4 (two databases); after, one database in 8 of 8, equal to the 23941 branch (r49_release_build.rst)"
r49,2a3a5ce,build A of commit c7c507a (release 1.3 candidate: repeatable stages and 126 spare groups),0.024,0.000,0.034,0,0,951261,,"SIGNOFF FAIL zojila_sf: electrical only (fanout 9 at one clock leaf, a spare flop as ninth load); own clock latency fails (skew 0.640 ns); 81.73 mW; views' slow clk arc +0.064 ns over release 1.1 (r49_release_build.rst)"
r49-eco,2a3a5ce,ECO revision of build A,0.061,0.000,0.040,,0,955430,,"SIGNOFF FAIL zojila_sf_eco: electrical only (the same frozen leaf); 0.708% of cells touched; spare cells held; own clock latency fails (skew 0.639 ns); 81.83 mW (r49_release_build.rst)"
r49-b,2a3a5ce,build B of commit c7c507a beside build A,0.024,0.000,0.034,0,0,951261,,"same databases as A through the repair stage, global route equal by content, 69 nets routed differently after the second hand-off round with the same netlist; same base sign-off figures (r49_release_build.rst)"
r49-v1,2a3a5ce,trial V1 from build A's grid database to the final database (spare groups on the least occupied place; spare flops off issue-loop leaves),0.101,0.000,0.014,,,,,"flow's figures; own clock latency on the flow's extraction skew 0.600 ns (1.518 to 2.118 ns), mean +0.031 ns; the second trim round cost 0.071 ns of hold; sign-off not run (r49_release_build.rst)"
r50,2a3a5ce,metal fix of the base: function only (patched RTL and bench),,,,,,,,"patched bench fails on the released RTL (test=ring) and passes on the patched RTL; fault config_write_answered_done caught; layout not built (r50_metal_fix_function.rst)"
r49-v2,2a3a5ce,trial V2: route stage from V1's global route database with hold repair in each hand-off round and a 0.57 ns window,0.095,0.000,0.032,,,,,"flow's figures; own clock latency passes on the flow's extraction (skew 0.516 ns, 1.585 to 2.101 ns); early end above the hand-off limit (min arc estimated about +0.06 ns); views and sign-off not run; not in the flow (r49_release_build.rst)"
r51-e1,2a3a5ce,repeat E1: r49 build A's route stage again from a byte copy of its global route database,,,,,,,,"routed database equal to build B's (77cc648c), not build A's: the detailed router gave two results from one database in the second hand-off round's incremental routing (r51_release_build.rst)"
r51-v3,2a3a5ce,trial V3: route stage from r49 V1's global route database with the trim judged on hold and a late limit of 2.08 ns,0.075,0.000,0.035,,,,,"flow's figures; own clock latency passes on the flow's extraction (1.585 to 2.111 ns, skew 0.525 ns); views' min clk arc +0.062 ns slow, +0.060 typical, +0.051 fast, over 0.05 ns (r51_release_build.rst)"
r51,2a3a5ce,build A of commit cad5fac (release 1.3 candidate),0.075,0.000,0.045,0,0,949740,40.7,"SIGNOFF OPEN zojila_sf: electrical fails (fanout 9 at two clock leaves from spare flops; input26584/A slew 1.20047 ns on port net req2_opcode[1]), both fixed in the flow and not rebuilt; 81.67 mW; own clock latency passes (1.559 to 2.096 ns, skew 0.537 ns) (r51_release_build.rst)"
r51-e2,2a3a5ce,repeat E2: build A's route stage again from a byte copy of its global route database,,,,,,,,"routed database equal to build A's (f685cc69) (r51_release_build.rst)"
r53,3e5173b,clean-clone make signoff of commit 3e5173b (mended RTL); sign-off again at 9f33b0f and d7213a3 on its databases,0.007,0.000,0.037,0,0,949327,41.0,"SIGNOFF OPEN zojila_sf (electrical: 3 SRAM data pins at up to 0.621 ns against their tables' 0.5952 ns; goals: die 3.7767e+06 um2 under 3.78e+06, outline derived from the smaller netlist); own clock latency misses the hand-off mean by +0.075 ns; ECO setup 0.027 hold 0.028 ns, 0.747% of cells touched (r53_mended_rtl_build.rst)"
r54,3e5173b,clean-clone make signoff of commit 5e3ed49 (outline of RTL freeze); route stage run again at 2e857e2 and 60b8688 (14 threads) after two stops in the hand-off trim,0.018,0.000,0.031,1,0,948737,40.7,"SIGNOFF PASS zojila_sf and zojila_sf_eco (ECO setup 0.042 hold 0.021 ns, 0.708% of cells touched); own clock latency misses on skew (0.652 ns base, 0.654 ns ECO) because the second trim round stopped on a buffer name clash, mended in 5443a20 and not built; registers' mean +0.037 ns from the hand-off (r54_frozen_outline_build.rst)"
r55,3e5173b,two clean-clone make signoff builds: A at eight threads (commit be12ab0 moved to 2899a60 during global routing) and B at commit 492585e with six threads; byte-equal databases from floorplan to routed layout,0.032,0.000,0.031,1,0,948864,40.7,"SIGNOFF PASS zojila_sf and zojila_sf_eco (ECO setup 0.063 hold 0.020 ns, 0.716% of cells touched); every own check passes: clk skew 0.578 ns base and 0.594 ns ECO, registers' mean +0.036 ns from the hand-off, views' clk arcs within 0.011 ns of release 1.1 (r55_handoff_trim_build.rst)"
r56,3e5173b,clean-clone make signoff of commit 0871b5b (antenna diodes at SRAM pins); ECO own checks and the views unfinished when recorded,0.032,0.000,0.028,1,0,953986,40.9,"SIGNOFF FAIL zojila_sf on electrical alone: 4 SRAM B_DIN pins over 0.5952 ns (worst 0.689), skipped by the slew split, mended in 224af9a and not built; ECO SIGNOFF FAIL on electrical alone at one such pin (0.6009 ns), setup 0.040 hold 0.040 ns, 0.67% of cells touched; GDS antenna copy: r55's SRAM input under 200, 2 gates at 201.5 and 201.4 (one inside an SRAM) (r56_sram_antenna_diodes.rst)"
r57,3e5173b,"clean-clone make signoff of commit 5185ad4 (slew split mended in 224af9a); ECO sign-off, ECO own checks and views unfinished when recorded",0.029,0.000,0.027,1,0,954222,40.9,"SIGNOFF FAIL zojila_sf on one item alone: the pending row of r56's SRAM slew miss, under which nothing fails (worst SRAM B_DIN 0.531 ns), row removed; own checks pass, clk skew 0.593 ns; ECO 0.67% of cells touched, its own timing setup 0.039 hold 0.046 ns, no slew over a limit; GDS antenna copy: 2 gates at 201.5 and 201.4 as in r56 (r57_sram_slew_split.rst)"
