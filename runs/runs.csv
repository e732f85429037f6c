run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_first_lanes8,2026-12-23,656cd03,synthesis,-125.0,-18117.7,-,-,-,111697,21223.5,first full synthesis at LANES = 8; slack by ideal clocks and fan-out wires before buffering
route_first,2026-12-23,391b780,detailed route,0.0,0.0,-,3,47,129723,25058.0,first tree and route in a scratch area; worst setup +17.9 ps at global route; 47 end-of-line faults at the west aggregation banks' pins
route_pin_columns,2026-12-23,391b780,GDS,0.0,0.0,7.4,5,0,129723,25058.0,M5 kept off the macro pin columns during routing; func mode only; setup +23.3 ps slow; TT clock-pin slew 54.2 ps on a BUFx3
route_adjust20,2026-12-23,391b780,detailed route,-,-,-,0,0,-,-,global route derated 20% in place of 25%; judged on overflow and router faults only
route_full_1,2026-12-23,656cd03,GDS,0.0,0.0,-102.2,2,0,132194,25205.3,first run of the make rules; func met (setup +40.3 ps slow and hold +7.6 ps fast); shift hold fails at the 8 core scan_in ports; input unit's gate an ICGx3 at 153 ps slew
route_full_2,2026-12-24,d1a181d,GDS,0.0,0.0,7.6,1,0,131941,25211.1,scan input hold repaired and clock gates sized; sign-off timing and layout groups pass but port_buffers (cfg_rst_n left bare by placement's repair)
route_full_3,2026-12-24,52170d8,GDS,0.0,0.0,4.9,2,0,131050,25332.1,netlist of the back end timing changes; bare input ports buffered after the tree; 2 gcell edges over derated capacity in the stack buffer's pin column blockage
route_full_4,2026-12-24,52170d8,GDS,0.0,0.0,4.1,0,0,130990,25326.9,pin column blockage added before detailed routing only; the sign-off groups that were run all pass (setup +45.3 ps SS and hold +4.1 ps FF shift)
route_full_5,2026-12-24,9db741d,GDS,0.0,0.0,4.9,1,0,130990,25332.1,buffer nets renamed apart from their cells so the sign-off reads the netlist; flow report: setup +35.5 ps slow; one gcell edge one track over the derated capacity; input of the first whole sign-off run
route_full_6,2026-12-24,2374862,GDS,0.0,0.0,5.4,2,0,129908,25294.6,frozen outline; M7 straps under M9 and M8 over every M6 strap; sign-off run signoff_full_3: setup +55.3 ps SS and hold +5.4 ps FF; IR 0.85% VDD and 0.86% VSS; all checks pass but rtl (pending; tool)
route_full_7,2026-12-24,8b0b3a2,GDS,0.0,0.0,7.2,0,0,132053,25464.6,matcher's sign and row-sum registers declared one-dimensional; clean-checkout make signoff (signoff_full_4) failed only on one fault's command; recorded whole run signoff_full_5: SIGNOFF PASS; setup +33.3 ps SS and hold +7.2 ps FF
route_gates_0,2026-12-25,dc91727,GDS,0.0,0.0,1.8,1,0,120092,24304.2,"release 1.0 flow on the group-gated RTL; 23977 hold buffers, mostly on scan links across gate subtrees"
route_gates_1,2026-12-25,cb30b13,GDS,0.0,0.0,5.8,1,0,107036,23174.8,flip-flops of one clock gate stitched together inside each column; 10408 hold buffers; flow report setup +30.5 ps SS
route_gates_skew,2026-12-25,cb30b13,GDS,0.0,0.0,8.0,1,0,107079,23247.7,tree skew bounded to 15 ps made the tree 40 ps deeper; 10785 hold buffers; not kept
route_gates_2,2026-12-25,0d41348,GDS,0.0,0.0,6.8,1,0,105123,23079.0,chains linked again by clock-tree leaf once the tree stands; 8797 hold buffers; input of the whole sign-off run signoff_gates_2
route_gates_3,2026-12-25,e1a0883,GDS,0.0,0.0,7.4,1,0,105966,23151.5,every signal pin fixed at its release 1.0 position; whole sign-off run signoff_gates_3 on it
signoff_gates_3,2026-12-25,e1a0883,sign-off,0.0,0.0,3.3,1,0,105966,22981.7,"whole sign-off run with --record on route_gates_3: 28 checks pass, rtl could not run (arrays written from several clocks); power 61.0 mW; SIGNOFF FAIL"
route_gates_4,2026-12-25,56c8253,GDS,0.0,0.0,7.2,0,0,105246,23080.8,arrays written from several group clocks held in registers of one clock each so the sign-off rtl check reads them; 8060 hold buffers
signoff_gates_4,2026-12-25,56c8253,sign-off,0.0,0.0,3.6,0,0,105246,22910.9,"whole sign-off run with --record on route_gates_4: SIGNOFF PASS, 28 checks pass; power 61.5 mW; rtl passes on the one-clock arrays"
release_1_1,2026-12-25,7bc48ae,sign-off,0.0,0.0,3.6,0,0,105246,22910.9,"sign-off run with the release bars on route_gates_4: SIGNOFF PASS, 30 checks pass, nothing open, record 19 of 19; clean-checkout make signoff with the release bars gives the same layout and verdict"
eco1_route_1,2026-12-25,14e42c2,GDS,0.0,0.0,7.2,0,0,105301,22918.0,"ECO 1 on the routed release 1.1 database: 78 cells added, 23 removed, none moved; judge of every endpoint per corner and mode, one hold endpoint mended by 3 buffers; worst slack of every path class as released"
eco1_signoff_1,2026-12-25,90f4659,sign-off,0.0,0.0,3.8,0,0,105301,22918.0,whole sign-off run of the ECO configuration with --record: SIGNOFF FAIL on gatesim alone (reset_both of the patched bench held scan_en high into the resets); power 61.506 mW; frozen and goals pass
eco1_signoff_2,2026-12-25,dc24ea5,sign-off,0.0,0.0,3.8,0,0,105301,22918.0,"second whole sign-off run of the ECO configuration with --record after the bench's scan step was mended: SIGNOFF PASS, 30 checks; power 61.506 mW; 78 cells added, 0 moved"
eco1_route_2,2026-12-25,7b7206c,GDS,0.0,0.0,7.6,0,0,105303,22918.2,ECO 1 with each synchronizer's second stage relinked behind its first in the scan chains (7 moved); 80 cells added (5 hold buffers); 23 removed; none moved; no endpoint fails
eco1_signoff_3,2026-12-25,7b7206c,sign-off,0.0,0.0,4.6,0,0,105303,22918.2,third whole sign-off run of the ECO configuration with --record on eco1_route_2: SIGNOFF PASS with 30 checks; power 61.506 mW; 80 cells added and 0 moved; own checks all pass
release_1_2,2026-12-25,1e89e75,sign-off,0.0,0.0,4.6,0,0,105303,22918.2,clean-checkout make signoff with the release bars over both layouts: release 1.1 SIGNOFF PASS (30 checks; record 19 of 19) and ECO 1 SIGNOFF PASS (31 checks; record 19 of 19); same final DEFs as route_gates_4 and eco1_route_2; own checks pass on both
bench_sweep_1,2026-12-25,26cd385,testbench,-,-,-,-,-,-,-,every testbench run at 1.0 and 0.833 ns on the joined RTL passes (24 of 24); reset runs hit core edges 0 to 3 (ring run: apply edge and ring edges 3 to 6); reset runs pass for seeds 1 to 13 at 0.833; 0.9 and 1.0 ns
sweep_function_1,2026-12-25,26cd385,function checks,-,-,-,-,-,-,-,sign-off lock; design; bench; coverage and mutants on the joined sources: PASS; lines 1421 of 1421; branches 520 of 520; mutants 30 of 30 and 20 of 20
sweep_faults_1,2026-12-25,26cd385,faults,-,-,-,-,-,-,-,sign-off faults check: 17 of 17 caught (five output range faults and sweep_twelve_points included)
trial_1g2_1,2026-12-26,c5b5135,placement,-77.3,-3320.7,-,-,-,97783,-,first placement at 833 ps with the two output registers; all 148 failing endpoints start at the beat counter (run record trial_1g2)
trial_1g2_2,2026-12-26,72ff041,placement,-20.3,-200.8,-,-,-,-,-,out_ready and in_valid as last selects; 27 failing endpoints from beat_cycle[3] into u_forward
trial_1g2_3,2026-12-26,f3b594b,placement,0.0,0.0,-,-,-,95946,-,beat counter copies for the units and registered forward selects; worst placed slack +16.3 ps
route_1g2_0,2026-12-26,f3b594b,GDS,0.0,0.0,1.6,-,0,107536,-,trial 3 routed; clock-pin slew 62.8 ps at SS on a sums macro; sign-off timing checks alone pass (setup +29.4 and hold +6.1 ps)
route_1g2_1,2026-12-26,15e89da,GDS,0.0,0.0,3.8,-,0,109750,-,70 spare groups fixed before placement; clock-pin slew 62.5 ps at SS
route_1g2_2,2026-12-26,67262b0,GDS,0.0,0.0,3.6,2,0,110291,-,macro clock buffers BUFx12f or BUFx16f with feeds; clock report passes (55.9 ps at SS); four synchronizers parted in the final chains
route_1g2_3,2026-12-26,44f957b,GDS,0.0,0.0,4.7,2,0,110494,-,restitch keeps synchronizers whole; setup +27.7 ps at SS
func_1g2,2026-12-26,9635d16,function checks,-,-,-,-,-,-,-,sign-off lock; design; bench; coverage and mutants at 0.833 ns: PASS; lines 1426 of 1426; branches 527 of 527; mutants 30 of 30 and 20 of 20
checkfaults_1g2_1,2026-12-26,67262b0,own checks,-,-,-,-,-,-,-,make signoff-checks passes on route_1g2_2 and make signoff-check-faults catches 15 of 15 bad inputs
checks_1g2_3,2026-12-26,c2fb459,own checks,-,-,-,-,-,-,-,make signoff-checks passes on route_1g2_3: clock report 55.1 ps at SS with port registers -12.1 to +3.4 ps; loop +124.0 ps (compare) at SS and +12.8 ps hold at FF; spares within 16.54 um; synchronizers whole in the placed and final chains
signoff_1g2_2,2026-12-26,c2fb459,sign-off,0.0,0.0,3.6,2,0,110494,-,whole sign-off run with --record on route_1g2_3 (no release bars): SIGNOFF PASS with 28 checks; setup +32.6 ps; power 68.1 mW; IR 1.06%; faults 17 of 17; 1 h 57 min
route_1g2_4,2026-12-26,b32dfa8,GDS,0.0,0.0,3.8,1,0,110612,-,east M7 band of 28 tracks (1372 of 4081 tracks; 33.62%); setup +19.4 ps at SS; placement equal to route_1g2_3's
checks_1g2_4,2026-12-26,b32dfa8,own checks,-,-,-,-,-,-,-,make signoff-checks passes on route_1g2_4: M7 share 33.62%; clock report 55.0 ps at SS with port registers -11.7 to +3.5 ps; loop +121.6 ps (compare) at SS and +12.8 ps hold at FF; spares within 16.54 um
checkfaults_1g2_4,2026-12-26,b32dfa8,own checks,-,-,-,-,-,-,-,make signoff-check-faults catches 16 of 16 bad inputs on route_1g2_4; m7-share among them
bench_ratio2_1,2026-12-26,e139ec6,testbench,-,-,-,-,-,-,-,make bench-reset_ring BENCH_PERIOD=5 (clk 200 MHz; cfg_clk 100 MHz): BENCH FAIL for seeds 1 and 2 with 'reset sweep: no point acts on ring edge 6; ring edges hit 2..5; 7..12' and 0 protocol failures; a listed miss
release_2_0,2026-12-26,e139ec6,sign-off,0.0,0.0,4.0,-,0,110612,-,clean-checkout make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2 SIGNOFF_J=8 on route_1g2_4: SIGNOFF PASS with the release bars; 30 checks; setup +24.5 ps at SS; hold +4.0 ps at FF; power 67.96 mW; IR 1.037%; record 19 of 19; faults 17 of 17; own checks PASS; 38 min 12 s
ci_2_0,2026-12-26,d4390b0,CI,-,-,-,-,-,-,-,.ci/run in a fresh clone with an empty HOME: every lane passed in 443 s (layout 335 s; function 443 s; formal 168 s); nothing else running; lock N/A without a locked copy beside the clone
