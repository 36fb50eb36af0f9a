run,rtl,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
1,stand-in unit bodies with the eight memories,place,-0.160,-1.604,-0.694,0.10,not routed,148180,31.5,runs/01_bring_up.rst
2,RTL with the lanes still empty,macros (stopped),,,,,,,,runs/02_missing_memories.rst
3,RTL with stand-in lane bodies,place,-0.053,-0.083,-0.642,0.0995,not routed,1231060,59.0,runs/03_first_units.rst
4,RTL with stand-in lane bodies; tie drivers of scan_out swept,place,-0.191,-0.864,-0.678,0.10,not routed,1231500,59.0,runs/04_capture_bands.rst
5,as run 4 with capture bands at the memories,place,-0.051,-0.204,-0.666,0.10,not routed,1220800,59.0,runs/04_capture_bands.rst
6,complete RTL with the lanes before their commit; core 3040.32 um,place,0.756,0.000,-0.659,0.10,not routed,2607690,52.4,runs/06_complete_rtl.rst
7,as run 6; core 2760.00 um,place,0.984,0.000,-0.665,0.10,not routed,2594351,63.4,runs/06_complete_rtl.rst
8,complete RTL as committed; core 2760.00 um,place,0.934,0.000,-0.677,0.10,not routed,2588904,63.3,runs/08_committed_rtl.rst
9,complete RTL at 1260039 with LANES 1,synthesis,,,,,,,,runs/09_lane_count.rst
10,complete RTL at 1260039 with LANES 2,synthesis,,,,,,,,runs/09_lane_count.rst
11,complete RTL at 1260039 with LANES 3,synthesis,,,,,,,,runs/09_lane_count.rst
12,whole sign-off of run 17 (core 2760.00 um),sign-off (fail),1.111,0.000,0.055,,0,2658297,64.5,runs/19_signoff.rst
13,second whole sign-off of run 17 after the bench and allow fixes,sign-off (stopped: out of memory beside run 19 and a CI run),,,,,,,,runs/19_signoff.rst
14,complete RTL as committed (run 8's placement),cts,1.080,0.000,0.100,,not routed,,,runs/14_clock_tree_and_route.rst
15,as run 14; layer cuts 0.65/0.5/0.15 and no repair on global routes,route,1.110,0.000,-0.080,2694 tracks on 1450 edges,0,,,runs/14_clock_tree_and_route.rst
16,as run 15 with cuts 0.3/0.25/0.1 and hold margin 0.1 on global routes,route,1.110,0.000,0.020,30 tracks on 30 edges,0,,,runs/14_clock_tree_and_route.rst
17,as run 16 with hold margin 0.15 on global routes,route,1.111,0.000,0.055,33 tracks on 32 edges,0,2658297,64.5,runs/14_clock_tree_and_route.rst
18,as run 17; core 3048.00 um (outline at RTL freeze),route,1.15,0.000,0.04,6 tracks on 6 edges,0,2658426,53.0,runs/18_frozen_outline.rst
19,run 18 through the whole sign-off at commit 089c025,sign-off,1.139,0.000,0.046,,0,2658448,52.8,runs/19_signoff.rst
20,RTL of 2195d96 (review cases); frozen outline and settings,route,1.06,0.000,0.06,1 track on 1 edge,0,2671374,53.0,runs/20_review_cases.rst
21,run 20 through the whole sign-off at commit 470fb31,sign-off,1.003,0.000,0.028,,0,2671370,53.0,runs/20_review_cases.rst
22,as run 20 with spare cells and the post-route ECO stage; ECO hold margin 0.18 ns on every endpoint (nominal extraction),eco,1.08,0.000,0.18,,0,,,runs/22_closure.rst
23,as run 22 with the margin on the memories' clock pins only and the spare clocks tied,eco,1.035,0.000,0.095,,0,2680100,,runs/22_closure.rst
24,as run 23 with every extraction at the sign-off's RC corners,eco,1.02,0.000,0.09,1 track on 1 edge,0,2680304,53.1,runs/22_closure.rst
25,run 24 through the whole sign-off from a clean checkout at commit 1d2074e,sign-off,1.038,0.000,0.095,,0,2680304,53.1,runs/22_closure.rst
26,release 1.0: clean checkout of 4435315 through make signoff with the release bars,sign-off,1.038,0.000,0.095,,0,2680304,53.1,runs/26_release.rst
27,rebuild of commit 1fa3732 on an empty build folder at the start of the closure work (before run 22); repeats run 20,route,1.06,0.000,0.06,,0,,,runs/22_closure.rst
28,run 25's checkout through make signoff with --record and --release together (before run 25's record run); refused by the sign-off before any check,sign-off,,,,,,,,runs/22_closure.rst
29,rebuild of release 1.0 at commit 1546f93 on an empty build folder (make eco finish check-route); final DEF equal by hash to run 26's,eco,1.02,0.000,0.09,,0,,,runs/30_eco.rst
30,release 1.1 ECO (eco/eco.tcl) on run 29's final database (660 nets routed again); partial sign-off failed in frozen: the except list named the new eco_* cells,eco,0.39,0.000,0.10,,0,,,runs/30_eco.rst
31,run 30's ECO with the frozen list mended: make signoff --record on the 1.1 configuration at commit 9517113,sign-off,0.535,0.000,0.096,,0,2684230,53.2,runs/30_eco.rst
32,release 1.1: clean checkout of bd71cf7 through make signoff with the release bars,sign-off,0.535,0.000,0.096,,0,2684230,53.2,runs/32_release_1_1.rst
33,release 1.1 sources: sign-off of design and bench and coverage and mutants on the patched RTL (before run 31; mutants 27 of 30),sign-off (partial),,,,,,,,runs/29_estimate.rst
34,run 30's ECO layout: sign-off of slack and electrical only (before run 31),sign-off (partial),0.535,0.000,0.096,,,,,runs/30_eco.rst
35,run 31's layout: sign-off of bench and frozen and goals only with the new goals (before run 32); the goals of the change passed and die_area failed for want of a placement check,sign-off (partial),,,,,,,,runs/32_release_1_1.rst
36,release 1.1 RTL (folded) with the 2.0 flow on the 1.1 core of 3048 um: shared ties; hold margin at the memory inputs only; clock-path slew limit,eco,1.05,0.000,0.07,,0,2652479,,runs/36_area_recovery.rst
37,as run 36 on a trial core of 2750 um,eco,0.53,0.000,0.05,,0,2647776,,runs/36_area_recovery.rst
38,as run 36 on a trial core of 2650 um (placement density over its target),eco,1.09,0.000,0.07,,0,2649058,,runs/36_area_recovery.rst
39,2.0 RTL (units merged at a0531e4): trial placement on the 1.1 flow and core,place,0.844,0.000,-0.674,,not routed,1958848,43,runs/36_area_recovery.rst
40,2.0 RTL at 4201851: sign-off of lock and design and bench and coverage and mutants,sign-off (partial),,,,,,,,runs/36_area_recovery.rst
41,frozen 2.0 RTL: first routed pass on a core of 2760 um with the 2.0 flow,eco,0.98,0.000,0.08,1 track on 1 edge,0,1988898,53.0,runs/36_area_recovery.rst
42,frozen 2.0 RTL at the frozen outline (core 2757.60 um): the layout of the whole sign-off,eco,0.93,0.000,0.08,1 track on 1 edge,0,1992701,53.1,runs/36_area_recovery.rst
43,frozen 2.0 RTL at 2e05398: make signoff --record (the run 42 layout rebuilt with the same DEF hash) and the whole sign-off: SIGNOFF PASS,sign-off,0.989,0.000,0.076,1 track on 1 edge,0,1992728,53.1,runs/36_area_recovery.rst
44,CI: .ci/run on clean clones of e6de721 and d33a65b and 67ebb7a: passed in 9 min 25 s and 9 min 4 s and 9 min 29 s,place,,,,,,,,runs/36_area_recovery.rst
45,releases 1.0 and 1.1 rebuilt from bd71cf7 in a clone (make release-1.1 RELEASE_GOAL=eco-layout): the 1.0 final DEF and the 1.1 ECO DEF equal the release run 32's by SHA-256,eco,,,,,0,,,runs/36_area_recovery.rst
46,folded 1.1 RTL at b46a9fe: sign-off of lock and design and bench (the fold's check before the area work),sign-off (partial),,,,,,,,runs/36_area_recovery.rst
47,folded 1.1 RTL: synthesis trials with the free register policy (21178 registers; 2093354 um2) and with inferred clock gates (64 bits gated); neither kept,synth,,,,,,,,runs/36_area_recovery.rst
48,each unit's change on its own branch (writer; coder; store and lanes' queue; lifting; output and ring and input and rate): sign-off of design and bench and coverage and mutants; all passed (mutants at or above 26 of 30),sign-off (partial),,,,,,,,runs/36_area_recovery.rst
49,post-freeze 2.0 RTL (port-3 flow control of the store's bank queues; ring LAST sized by LANES) at the frozen outline with the same scripts,eco,1.04,0.000,0.07,1 track on 1 edge,0,2031203,53.7,runs/49_post_freeze.rst
50,post-freeze 2.0 RTL at 8c67ae4: make signoff --record on the run 49 layout: SIGNOFF PASS,sign-off,1.134,0.000,0.073,1 track on 1 edge,0,2031257,53.7,runs/49_post_freeze.rst
51,CI: .ci/run on a clean clone of 8522828 (the post-freeze RTL with its tests): passed in 15 min 29 s,place,,,,,,,,runs/52_release_2_0.rst
52,release 2.0 at b47c041: make signoff --release from a clean clone (synthesis to sign-off; DEF equal to run 50's by SHA-256) and make handoff: SIGNOFF PASS with the release bars,sign-off,1.134,0.000,0.073,1 track on 1 edge,0,2031257,53.7,runs/52_release_2_0.rst
53,make equiv-final on the release's final netlist (equal to run 50's) with 8 threads and a 3000 s budget: no answer (budget used up),sign-off (partial),,,,,,,,runs/52_release_2_0.rst
54,CI: .ci/run on a clean clone of f9d0e4a beside run 53: passed in 22 min 21 s (over the 20-minute target; the unit testbenches and model tests ran one after the other),place,,,,,,,,runs/52_release_2_0.rst
55,CI: .ci/run on a clean clone of 61540ac (unit testbenches and model tests as branches of their own): passed in 11 min 11 s,place,,,,,,,,runs/52_release_2_0.rst
56,post-freeze branches: sign-off of design and bench and coverage and mutants on the ring branch (d24e20e) and on the queue branch (5358bfa) and the mutant report on the formal branch: all passed (mutants 26 of 30 and 18 of 20; coverage 98.8% and 98.0%),sign-off (partial),,,,,,,,runs/49_post_freeze.rst
57,the rtl check's random-cycle points with the equivalence checker: output unit (620 registers) and rate control (134) equal one to one in a synthesis that keeps their borders; refinement unit not one to one (an RTL x); flat netlist: no answer in an hour on one thread,sign-off (partial),,,,,,,,runs/49_post_freeze.rst
58,synthesis of the slice with one and three lanes (78243 and 153121 cells; estimated slack 0.04 and 0.02 ns) and the unit-bordered synthesis of the released RTL (make unit-sizes),synth,,,,,,,,runs/49_post_freeze.rst
59,2.0 RTL with only the LANES range check: synthesis byte for byte equal to 2.0's netlist (116948 cells),synth,,,,,,,,runs/59_release_2_1_eco.rst
60,2.1 patch at 0d2ead0 (wait for level2_idle at rows 2 6 10 14): ECO on the 2.0 final database; 58 gates copied and 105 cells added and 13 removed and none moved,eco,0.98,0.000,0.07,,0,,,runs/59_release_2_1_eco.rst
61,make signoff --record on run 60: SIGNOFF FAIL (electrical port_buffers: the cone on the smp_valid and smp_data[31] port nets; 29 passed),sign-off,1.067,0.000,0.073,,0,2031934,53.7,runs/59_release_2_1_eco.rst
62,2.1 RTL at 0d2ead0: sign-off of lock and design and bench and coverage and mutants: passed (26 of 30 and 18 of 20; the six survivors of 2.0),sign-off (partial),,,,,,,,runs/59_release_2_1_eco.rst
63,refined wait (at most the closing job left at row 2 of a tile): ECO missed setup by 1.67 ns from smp_valid to u_smp.smp_ready; its sign-off stopped,eco,-1.67,-1.67,0.07,,0,,,runs/59_release_2_1_eco.rst
64,ready gate worked out for both next words (patch of 8e66ec2): ECO with 69 gates copied and 117 cells added and 13 removed and none moved or resized and 243 nets routed again,eco,0.95,0.000,0.07,,0,,,runs/59_release_2_1_eco.rst
65,make signoff --record on run 64 at 8e66ec2: SIGNOFF PASS (30 checks),sign-off,1.006,0.000,0.073,,0,2032045,53.7,runs/59_release_2_1_eco.rst
66,make equiv-units on the final netlists of 2.0 and 2.1: output unit and rate control and lane 0 refinement equal when cut at their registers; the bad input differs,sign-off (partial),,,,,,,,runs/59_release_2_1_eco.rst
67,make eco-equiv: the ECO's final netlist against the patched RTL in one run (4 threads; 1800 s budget): no answer,sign-off (partial),,,,,,,,runs/59_release_2_1_eco.rst
68,release 2.1 at c8b9337: make signoff --release from a clean clone (2.0 flow and the ECO to sign-off; 2.0 DEF equal to run 50's and ECO DEF to run 64's by SHA-256) and make handoff: SIGNOFF PASS with the release bars,sign-off,1.006,0.000,0.073,1 track on 1 edge,0,2032045,53.7,runs/68_release_2_1.rst
69,CI: .ci/run on a clean clone of d8d0e9a (the 2.1 sources made once before the branches) beside the release run: passed in 17 min 25 s,place,,,,,,,,runs/68_release_2_1.rst
70,make ring-wait on the 2.1 sources at 91129fe: 8 passed and the whole claim an expected failure in 9 min 46 s (level-2 queue proved by induction; the copies without the wait and a row late overrun the ring in bounded runs),sign-off (partial),,,,,,,,runs/59_release_2_1_eco.rst
71,make ring-wait with an LL1-only task and about 25 more helper invariants: 10 passed and 2 expected failures in 20 min; the LL1 claim alone stops at helper invariant contents_r10 (the group queue's room assumed); the copies without the wait and a row late fail the LL1 claim at steps 1422 and 1420,sign-off (partial),,,,,,,,runs/59_release_2_1_eco.rst
72,2.0 flow and the 2.1 ECO rebuilt at 66d2735 on a new build folder (make eco; make eco-sources eco-layout): 2.0 final DEF and ECO DEF equal to runs 50 and 64 by SHA-256 (6039b3be9dce and bd41e66b6c29),route,1.006,0.000,0.073,1 track on 1 edge,0,2032045,53.7,runs/68_release_2_1.rst
73,size check of 2.0 and 2.1 under the limits with 31000 planned cells (signoff run --only lock/size): both fail; 108335 and 108297 logic cells against 46500,synthesis,,,,,,,,runs/73_size_limit.rst
74,release 2.2 ECO on the 2.1 final database (make eco22-layout; the cone of u_ring.config_acknowledge): 19 cells added of which 10 hold pads on memory inputs that met their margin; 575 fill cells counted new,eco,0.91,0.000,0.07,,0,,,runs/74_release_2_2_eco.rst
75,release 2.2 ECO with hold repaired only where it fails and fill names kept: 9 cells added; 3 removed; 0 resized or moved; 21 nets routed again; 15 fill cells new or moved,eco,0.91,0.000,0.07,,0,2032101,53.7,runs/74_release_2_2_eco.rst
76,make signoff --record on release 2.2 at 76f14de's sources: SIGNOFF OPEN (29 passed; open: size at 108204 cells against 46500); own checks pass; final DEF 7b9d13bbe054,sign-off,1.006,0.000,0.073,,0,2032101,53.7,runs/74_release_2_2_eco.rst
77,make equiv-units on the 2.2 final netlist: cod; rate; refine and magref-count pieces equivalent; the spoiled cod piece fails as it must,sign-off (partial),,,,,,,,runs/74_release_2_2_eco.rst
78,mutants check of 2.1 (signoff run --only mutants) against run 76's of 2.2: the same 26 of 30 and 18 of 20 with the same six survivors under the same numbers; survivor 14 planted by hand in a copy of the 2.2 store RTL fails 27 of the store unit testbench's 33 store runs,sign-off (partial),,,,,,,,runs/74_release_2_2_eco.rst
79,release 2.2 at f27b36d: make release-2.2 from a clean clone (2.0 flow; 2.1 and 2.2 ECOs; DEFs equal to runs 50; 64 and 75 by SHA-256) and make handoff: SIGNOFF OPEN (29 passed with record; open: size),sign-off,1.006,0.000,0.073,,0,2032101,53.7,runs/79_release_2_2.rst
80,CI: .ci/run on a clean clone of f27b36d beside the release run: passed in 557 s,place,,,,,,,,runs/79_release_2_2.rst
81,make eco22-equiv: the 2.2 final netlist against its RTL in one run: no answer in 1800 s on 4 threads,sign-off (partial),,,,,,,,runs/79_release_2_2.rst
82,the 2.2 ring unit test on the 2.1 ring interface (RING_RTL): 0 of 9 runs pass; cfg_valid at most 13 ring_clk cycles after rst_n at the rated clocks and 45 with clk at 31 ns; the slice cases on the 2.1 RTL: commit_in_reset and commit_in_reset_same_tile fail with set A's header,sign-off (partial),,,,,,,,runs/74_release_2_2_eco.rst
83,CI: .ci/run on a clean clone of 1199acf (the documents and records after the release): passed in 543 s,place,,,,,,,,runs/79_release_2_2.rst
84,size check of 2.2 alone (signoff run --only size) on the 2.2 synthesis before run 76: 108204 logic cells (116699 in all) against 46500,synthesis,,,,,,,,runs/74_release_2_2_eco.rst
85,make bench-figures RELEASE=2.2 on the first 2.2 patch: 2.0 and 2.2 give the same figures in the twelve locked bench runs,synthesis,,,,,,,,runs/74_release_2_2_eco.rst
86,the ring unit test's existing cases on the first 2.2 ring interface (before the new cases): 9 of 9 runs pass,synthesis,,,,,,,,runs/74_release_2_2_eco.rst
87,the new ring and slice cases by their writer on a scratch copy: fail on 2.1 (ring 0 of 9; slice 2 of 3) and pass on 2.2 (ring 9 of 9; two slices on one ring 4 of 4; slice 3 of 3); repeated on the patched copy before the commit,synthesis,,,,,,,,runs/74_release_2_2_eco.rst
88,make finish RELEASE=2.1 (the 2.1 views); then make layer-changes and make integration-figures of 2.2 against 2.1 beside run 76; LEF and scan order equal; SDC differs in the ring_clk reference register; Liberty entries within 3.6 ps slow and 1.3 ps fast by a one-off comparison,sign-off (partial),,,,,,,,runs/74_release_2_2_eco.rst
89,release 2.2 and CI from clean clones of 7412de9: stopped by hand after a few minutes to mend the ring interface's comment; no result,synthesis,,,,,,,,runs/74_release_2_2_eco.rst
90,make eco22-layout after the comment mend (1f38ecc): the synthesis came out byte for byte the same; so the ECO was not redone and its DEF stayed 7b9d13bbe054,synthesis,,,,,,,,runs/74_release_2_2_eco.rst
91,CI: .ci/run on a clean clone of 289b41c (the ECO stages of the Makefile from one macro): passed in 539 s,place,,,,,,,,runs/79_release_2_2.rst
92,make signoff in a clean clone of 289b41c: the 2.0; 2.1 and 2.2 DEFs came out with the SHA-256 of runs 50; 64 and 75; own checks pass; SIGNOFF OPEN (29 passed with record; open: size) as in run 79,sign-off,1.006,0.000,0.073,,0,2032101,53.7,runs/79_release_2_2.rst
