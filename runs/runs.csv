run,design,stage,WNS_ns,TNS_ns,hold_ns,overflow,DRC,area_um2,notes
trial_synthesis_sb2,jenc_lane,synthesis,0.006,0.000,,,,5402.5,"STAGE_BLOCKS=2: 8746 cells (3804 flops, 488 ICGx1), cells 1687 um2 + SRAMs 3715 um2 by Liberty; slack by the synthesis estimate"
trial_synthesis_sb3,jenc_lane,synthesis,-0.000,0.000,,,,5799.9,"STAGE_BLOCKS=3: 10599 cells (4645 flops, 641 ICGx1), cells 2085 um2 + SRAMs 3715 um2 by Liberty; slack by the synthesis estimate"
trial_placement_sb2,jenc_lane,placement,0.079,0.000,,,,5896,"STAGE_BLOCKS=2 at the slow corner, ideal clocks, SRAM timing typical-only (estimate); core 180.4 x 90.2 um, 36.3% placed; 11874 instances with 2329 taps"
trial_placement_sb3,jenc_lane,placement,0.099,0.000,,,,6373,"STAGE_BLOCKS=3 at the slow corner, ideal clocks, SRAM timing typical-only (estimate); core 180.4 x 90.2 um, 39.3% placed; 13942 instances with 2329 taps"
lane_equivalence,jenc_lane,global placement,,,,,,,"netlist of the global placement proved equal to the RTL (exit 0) with an x of the reference free to take any value; undecided (exit 2) before"
lane_route_1,jenc_lane,placement,0.039,0.000,,,,6374,"outline from the upright banks: die 170.64 x 85.32 um, core 169.56 x 84.24 um, 44.62% placed; SS, ideal clocks"
lane_route_1,jenc_lane,clock tree,0.047,0.000,0.010,,,6593,"SS setup, SS and FF hold on placement estimates; 355 clock buffers; SRAM clock pins on register leaves"
lane_route_1,jenc_lane,global route,0.056,0.000,0.010,0,,,"after repair on global routes"
lane_route_1,jenc_lane,routed,0.065,0.000,0.008,0,0,6644,"flow's own extraction; 46.51% routed"
lane_route_1,jenc_lane,sign-off,0.073,0.000,0.000,0,0,6644,"hold +0.3 ps at FF; clock slew 102.86 ps at TT on the leaf that carried the input buffer's clock pins (27 pins over 60)"
lane_route_2,jenc_lane,placement,0.064,0.000,,,,6352,"five scan chains a lane (929 flops each); 44.47% placed; SS, ideal clocks"
lane_route_2,jenc_lane,clock tree,0.047,0.000,0.010,,,6632,"668 clock buffers, slew aim 40 ps, each SRAM on a buffer of its own; 1528 hold buffers"
lane_route_2,jenc_lane,global route,0.035,0.000,0.015,0,,,"+25.0 ps setup and +4.5 ps hold before repair; 847 hold buffers"
lane_route_2,jenc_lane,routed ECO,0.058,0.000,0.017,0,0,6749,"extracted hold +11.6 ps before the ECO, 553 hold buffers, routed again with no violation; 47.25% routed"
lane_route_2,jenc_lane,sign-off,0.067,0.000,0.015,0,0,6749,"all layout, timing and clock checks pass; clock slew 28.4 ps TT, IR 0.551% of 0.6%; gatesim and mutants fail"
top_layout_1,jenc,placement,-1.279,-142.470,,,,,"first placement on the real netlist and lane views; scan swap after the regions left the merger's flops unfenced; 564 slew violations"
top_layout_2,jenc,placement,-2.638,-2116.984,,,,,"swap before the regions; repair kept its buffers in their driver's region, so the reset tree was buffered from the middle"
top_layout_3,jenc,placement,-0.151,-60.591,,,,,"regions dropped before repair; worst path scan_en into the lanes"
top_layout_4,jenc,global route,-0.352,-231.509,,0,,,"repair_design on global routes added 6972 buffers; timing repair alone then gave -0.087"
top_layout_5,jenc,detailed route,-0.054,-6.176,-0.007,0,0,,"first routed top, extracted and read back as SPEF; m_axis_tready into the FIFO's gate enables"
top_layout_6,jenc,routed ECO,-0.0105,-0.151,0.0155,0,0,,"pins placed again after the first placement, clamp enable between the lanes' clock pins"
top_layout_7,jenc,routed ECO,-0.0377,-2.091,0.0085,0,0,,"five lane chains and new lane views; lane root-gate and distributor-gate enables"
top_layout_8,jenc,placement,-0.197,-0.766,,,,2934,"root-gate enables in the boundaries, read repeater midway; 19065 cells after routing"
top_layout_8,jenc,clock tree,-0.041,-4.644,0.015,,,,"latency 202-479 ps incl. lane pins; bank clocks on buffers of their own"
top_layout_8,jenc,global route,-0.027,-0.700,0.006,0,,,"-0.090 and hold -0.039 before the repair"
top_layout_8,jenc,detailed route,0.0128,0.000,0.0043,0,0,,"no router violation"
top_layout_8,jenc,routed ECO,0.0126,0.000,0.0160,0,0,2934,"flow extraction; shift hold -0.300 before its own ECO step, +0.016 after; lane 0 read request +0.149, return +0.178"
top_layout_8,jenc,sign-off (partial),0.0156,0.000,0.0110,0,0,2934,"timing, placement, macros, grid, routing and antenna checks pass; die 86572 um2"
top_layout_8,jenc,sign-off,0.0156,0.000,0.0110,0,0,2934,"whole run FAIL: timing, clocks, placement, routing, drc (0 beyond stock), lvs, equiv and power pass; IR 5.93% against 1.8%, netlist simulations stop at a lane assertion"
top_ir_1,jenc,routed ECO,-0.0229,-0.1214,0.0169,,0,,"trial, not committed: die 122.58 um, third bump row, M8 and M9 every 5.4 um, M7 every 5.4 um over the lanes only; clamp enable to lane 2 and 3 scan outputs"
top_ir_2,jenc,routed ECO,0.0115,0.000,0.0171,,0,,"as top_ir_1 with the clamp enable clocked from three levels above its leaf; built twice, same figures"
top_ir_2,jenc,sign-off (partial),0.0014,0.000,0.0161,,0,,"trial, not committed: IR VDD_AON 0.73%, VDD_ENC 1.32%, VSS 1.59% (limit 1.8); grid, slack, lvs, routing and drc (0 beyond stock, 198 windows) pass; clocks fail on the clamp enable's port skew, 68.3 ps at SS against 50"
top_ir_3,jenc,routed ECO,-0.0050,-0.0050,0.0166,,0,,"as top_ir_1 with the clamp enable clocked from two levels above its leaf (425 ps); scan_out[17] misses; no sign-off run"
top_final,jenc,sign-off,0.0014,0.000,0.0161,0,0,92697,"committed top on the 122.58 um die (commit daca70d), whole run with --record: 27 checks pass; IR VDD_AON 0.73%, VDD_ENC 1.32%, VSS 1.59%; port skew 68.3 ps against 50 listed"
top_eco_1,jenc,routed ECO,-0.0213,-0.4173,0.0160,,0,,"trial, not committed: clamp enable's inverter beside its register at placement, clock at its leaf; another tree, merger clock gate enables from m_axis_tready miss"
top_eco_2,jenc,routed ECO,0.0115,0.000,0.0171,,0,,"trial: ECO on the committed tree moves the clamp enable's driver and taps its clock again before repair; 39.5 ps ahead of the port registers' mean (flow)"
top_eco_3,jenc,routed ECO,0.0115,0.000,0.0171,,0,,"trial: as top_eco_2 with the tap after the repair rounds; 35.7 ps ahead (flow), clamp path +40.0 ps"
top_eco_4,jenc,routed ECO,-0.0106,-0.0629,0.0162,,0,,"trial, not committed: lockup latches at stitching (4), ECO as top_eco_3; another tree, tap delays clamp enable paths through hold buffers"
top_eco_5,jenc,routed ECO,0.0071,0.000,0.0157,,0,,"trial, not committed: as top_eco_4 with the driver at placement and the tap at the tree stage; 49.1 ps ahead (flow)"
top_eco_6,jenc,routed ECO,-0.0243,-0.3597,0.0157,,0,,"trial, not committed: as top_eco_5 with 20 ps setup margin at the tree stage and ECO"
top_eco_7,jenc,routed ECO,0.0121,0.000,0.0131,,0,,"commit d13611b: ECO on the committed tree with 18 lockup latches, clamp enable driver and tap; 37.2 ps ahead (flow); shift hold met without repair"
top_eco_signoff,jenc,sign-off,0.0003,0.000,0.0131,0,0,92697,"commit 5cf03da (layout of d13611b), whole run with --record: SIGNOFF PASS, 29 checks; port skew 37.0 ps; IR VDD_AON 0.73%, VDD_ENC 1.32%, VSS 1.59%"
top_eco_8,jenc,routed ECO,0.0090,0.000,0.0169,,0,,"trial, not committed: SLVT views from the ECO's start and a swap that took clock tree buffers too (718 cells); port register mean 36 ps earlier"
top_eco_9,jenc,routed ECO,-0.0113,-0.0113,0.0169,,0,,"trial, not committed: swap of 40 cells on paths under 20 ps (+21.8 ps), then the shift-hold stage's repair of limits resized 185 cells and added 124 buffers"
top_eco_10,jenc,routed ECO,0.0218,0.000,0.0131,,0,,"commit f9af27d: 40 cells swapped to SLVT, shift-hold stage repairs hold only; partial sign-off (slack, electrical, clocks, structure) setup +21.1 ps, hold +13.1 ps"
top_eco_signoff_2,jenc,sign-off,0.0211,0.000,0.0131,0,0,92697,"commit f9af27d, whole run with --record: SIGNOFF PASS, 29 checks; setup +21.1 ps (s_axis_tvalid to the distributor's root gate), port skew 37.0 ps, IR 0.73%, 1.32%, 1.59%"
top_views,jenc,hand-off views,,,,,,,"layout of f9af27d, lane of f51457d: model check pass at 5 ps, worst 2.0 ps SS (scan_out[11] late arrival), 1.7 TT, 1.0 FF; LEF of 280 pins, M1 to M8 closed, supplies on M9"
top_views_bad_corner,jenc,hand-off views,,,,,,,"bad input: the SS model timed at the FF corner, 387.5 ps on scan_out[6]; model check FAIL, exit 1"
top_views_async,jenc,hand-off views,,,,,,,"trial, not committed: the asynchronous pins' arcs holding the clock tree, 414.1 ps on enc_rst_n at SS; model check FAIL"
top_views_clone,jenc,hand-off views,,,,,,,"fresh clone of 82c114c (top floorplan of f0c49e6): make handoff from an empty build in 8 min; model check pass, 2.8 ps SS, 2.4 TT, 1.8 FF"
top_corner_1,jenc,placement,-0.0059,-0.0059,,,,92697,"FIFO banks back to back, bank 0 R0 facing lane 3 across 9.94 um, bank 1 MY facing the east edge across 9.98 um"
top_corner_1,jenc,clock tree,-0.0839,-13.501,0.0150,,,,"same tree procedures; clamp enable three levels above its leaf"
top_corner_1,jenc,global route,-0.0900,-5.590,0.0126,0,,,"-0.0925 before the repair; cross-strip paths to the lane root gate enables and the merger gates"
top_corner_1,jenc,detailed route,-0.0126,-0.0455,0.0141,,0,,"0 router violations"
top_corner_1,jenc,routed ECO,0.0241,0.000,0.0159,,0,,"trial, not committed: clamp enable tapped after the repair rounds within its 18 ps of setup slack, 151.0 ps ahead of the port register mean"
top_corner_2,jenc,routed ECO,0.0220,0.000,0.0148,,0,,"commit f0c49e6: clamp enable tapped before the repair rounds, 48.1 ps ahead (flow); 410 cells to SLVT; bank input hold buffers 73 (187 before)"
top_corner_2,jenc,sign-off (partial),0.0217,0.000,0.0144,,0,92697,"all but the function checks: slack, clocks (port skew 49.0 ps SS), drc, lvs, routing pass; power and IR not valid (lane GDS rewritten, no lane run on it)"
mutants_top_before,jenc,mutants,,,,,,,"commit 03a5c91, signoff run --only bench,mutants: 27 of 30 (90.0%), control 17 of 20 (85.0%); survivors 4, 13, 18, 102, 104, 107; the figures of the committed bench lists"
mutants_lane_before,jenc_lane,mutants,,,,,,,"commit 03a5c91, signoff run --only bench,mutants: 26 of 30 (86.7%), control 20 of 20 (100%); survivors 2, 4, 5, 26; the figures of the committed bench lists"
mutants_top_rules_trial,jenc,mutants,,,,,,,"trial, not committed: bench lists with tb/jenc_rules.sv, 27 of 30, 17 of 20, since the flat top leaves the checkers nothing to bind to; the design check fails on the binds (bench/inside)"
mutants_lane_rules_trial,jenc_lane,mutants,,,,,,,"trial, not committed: bench lists with tb/jenc_rules.sv, 27 of 30 (90.0%), 20 of 20; mutant 26 caught in test=frames by the lane pin checker"
mutant_benches,jenc,own mutant runs,,,,,,,"make mutant-benches: the rule checkers stop top 13, 18, 102 and lane 4, 26 and the reads-in-reset probe; top 4, 104, 107 and lane 2, 5 pass 11 of 11; frozen RTL 11 of 11 in 10.6 s"
mutant_proofs,jenc,mutant proofs,,,,,,,"make mutant-proofs: top 4 equal at the merger (equivalence checker); top 104 equal in 10851 points and top 107 in 9175 points under the reset rule (Yosys); lane 5 buffer never above 127 beats under the credit rule (ABC pdr, 35 s); lane 2 open"
top_signoff_corner,jenc,sign-off,0.0217,0.000,0.0144,,0,92697,"commit 573e41f, signoff run signoff/jenc.toml -j 8 --record: SIGNOFF PASS, 29 checks in 28 min; power 131.0 mW; the rows' bounding box (57,381 um2, sign-off's core figure) now ends below the north-east channels, which hold no rows"
release_signoff,jenc_lane,sign-off,0.0673,0.000,0.0150,,0,14559,"make signoff in a fresh clone of 8b393ec with an empty build: SIGNOFF PASS, 29 checks; the routed floorplan check FLOORPLAN OPEN on the listed utilization (47.25%)"
release_signoff,jenc,sign-off,0.0217,0.000,0.0144,,0,92697,"make signoff in a fresh clone of 8b393ec: SIGNOFF PASS, 30 checks; own checks, FLOORPLAN PASS (13 of 13 channels, widest 9.98 um), power sequence and reset pass; exit 0 after 4,387 s for the whole make"
release_run,jenc_lane,sign-off --release,0.0673,0.000,0.0150,,0,14559,"signoff run --release in the same clone and build: SIGNOFF PASS, 29 checks, 476 s"
release_run,jenc,sign-off --release,0.0217,0.000,0.0144,,0,92697,"signoff run --release in the same clone and build: SIGNOFF PASS, 30 checks, 1,615 s"
release_handoff,jenc,hand-off views,,,,,,,"make handoff in a second fresh clone of 8b393ec: exit 0 after 333 s; model check pass, worst 2.4 ps SS, 2.2 TT, 1.5 FF; 24 files and the manifest"
ci_release,both,CI,,,,,,,"bash .ci/run on a fresh clone of 3c6e423 with an empty HOME: 12 passed, 0 failed in 10.5 min; the placed-top floorplan step now builds the lane and its views first"
lane_upright,jenc_lane,sign-off,0.0725,0.000,0.0158,0,0,13035,"upright lane (80.73 x 161.46 um, 594 rows), whole sign-off with --record at 0a4acac: SIGNOFF PASS, 28 checks; routed utilization 53.03% (49.94% placed); placed +65.8 ps, routed +64.6 / +17.2 ps on the flow's extraction; IR 0.573%"
top_fenced_corner,jenc,placement,-0.4027,-70.538,,,,91595,"first upright top (19ff3a1 before its last change): the merger's region fenced the 180 um corner and pushed the output FIFO's free gates 100 to 250 um from the m_axis pins"
top_upright_placed,jenc,placement,0.0534,0.000,,,,89454,"output FIFO logic out of the merger's region, port cells in their unit's region (19ff3a1)"
top_grt_kit_values,jenc,routed + ECO,0.0253,0.000,0.0161,0,0,89454,"global route with the kit's layer values (correlation baseline at d0321d2 with the hold trim): 1,352 hold buffers at global route, 20 worst global-route endpoints -198.4 ps against routed"
top_grt_fitted_values,jenc,routed + ECO,0.0338,0.000,0.0160,0,0,89454,"global route with the fitted layer values (b2bb521): 1,349 hold buffers at global route, 20 worst global-route endpoints -30.8 ps against routed"
top_hold_trim_off,jenc,routed + ECO,0.0338,0.000,0.0160,0,0,89454,"273ec95 with the hold trim left out: 2,515 hold buffers in the final netlist against 1,957; clamp enable port skew 31.4 ps (sign-off clocks only)"
top_signoff_slew_miss,jenc,sign-off,0.0511,0.000,0.0114,0,0,89454,"whole sign-off with --record of the 273ec95 layout: SIGNOFF FAIL on electrical, 6 scan enable pins at up to 336 ps against 320 ps at SS (maximum RC)"
top_signoff_upright,jenc,sign-off,0.0511,0.000,0.0115,0,0,89454,"whole sign-off with --record of the dadc794 layout: SIGNOFF PASS, 29 checks, 42 min; port skew 31.3 ps, IR VDD_AON 0.49% VDD_ENC 0.71% VSS 0.86%, 129.9 mW"
release2_signoff,jenc_lane,sign-off,0.0725,0.000,0.0158,0,0,13035,"make signoff in a fresh clone of 6345f5b: SIGNOFF PASS, 29 checks; FLOORPLAN PASS (53.03% routed, 4 of 4 channels)"
release2_signoff,jenc,sign-off,0.0511,0.000,0.0115,0,0,89454,"make signoff in a fresh clone of 6345f5b: SIGNOFF PASS, 30 checks; own checks, FLOORPLAN PASS (13 of 13 channels), power sequence and reset pass; exit 0 after 6,494 s for the whole make"
release2_run,jenc_lane,sign-off --release,0.0725,0.000,0.0158,0,0,13035,"signoff run --release at 4720505 in the same build: SIGNOFF PASS, 29 checks, 717 s"
release2_run,jenc,sign-off --release,0.0511,0.000,0.0115,0,0,89454,"signoff run --release at 4720505 in the same build: SIGNOFF PASS, 30 checks, 3,062 s beside CI"
release2_handoff,jenc,hand-off views,,,,,,,"make handoff in a fresh clone of 4720505: exit 0 after 646 s, 24 files and the manifest; model check open on the listed row model_check (11.2 ps SS, 7.3 TT, 5.8 FF at m_axis_tready; every other time within 3.1 ps)"
ci_release2_miss,both,CI,,,,,,,"bash .ci/run on a fresh clone of 4720505, empty HOME: 11 passed, 1 failed (lane-flow: macro check refused the upright lane's 1.07 and 1.92 um SRAM gaps)"
ci_release2,both,CI,,,,,,,"bash .ci/run on a fresh clone of 511cb62, empty HOME: 12 passed, 0 failed in 20.1 min"
release201_handoff,jenc,hand-off views,,,,,,,"make handoff in a fresh clone of 6638d6f: exit 0 after 436 s, 24 files and the manifest; model check pass, worst 3.1 ps SS, 2.5 TT, 2.9 FF (m_axis_tready within 1.1 ps); every file but the top models byte-identical to release 2.0"
lane02_proof,jenc_lane,mutant proof,,,,,,,"make -f proofs/proofs.mk lane02-proof in a fresh clone of 2b32569: exit 0 after 581 s; scanner, lane and stager miters proved by pdr from any common start (10.0, 54.5, 221.1 s), four faults found"
release201_signoff,jenc_lane,sign-off,0.0725,0.000,0.0158,0,0,13035,"make signoff in a fresh clone of 6638d6f: SIGNOFF PASS, 29 checks; FLOORPLAN PASS; every figure as release 2.0"
release201_signoff,jenc,sign-off,0.0511,0.000,0.0115,0,0,89454,"make signoff in a fresh clone of 6638d6f: SIGNOFF PASS, 30 checks; own checks, FLOORPLAN PASS, power sequence and reset pass; exit 0 after 5,456 s; layouts byte-identical to release 2.0"
ci_release201,both,CI,,,,,,,"bash .ci/run on a fresh clone of 0d36405, empty HOME: 12 passed, 0 failed in 823 s, beside the release runs"
release201_run,jenc_lane,sign-off --release,0.0725,0.000,0.0158,0,0,13035,"signoff run --release at 6638d6f in the make signoff build: SIGNOFF PASS, 29 checks, 598 s"
release201_run,jenc,sign-off --release,0.0511,0.000,0.0115,0,0,89454,"signoff run --release at 6638d6f in the same build: SIGNOFF PASS, 30 checks, 2,157 s"
release21_trial,jenc_lane,sign-off trial,,,,,,,"placed lane with spares at a928025: project constrained check fails on 58 spare flop clock pins before the exclusion; sign-off --only structure,equiv,rtl PASS and --early constrained,sdc PASS"
release21_record,jenc_lane,sign-off --record,0.0516,0.000,0.0103,0,0,13035,"whole run with --record on the final lane (139886f): SIGNOFF PASS, 28 checks, 420 s; an earlier layout failed ir (VSS 0.642%) before the clock buffers moved off the row ends"
release21_record,jenc,sign-off --record,0.0521,0.000,0.0100,0,0,89454,"whole run with --record on the final top: SIGNOFF PASS, 29 checks, 1,296 s; figures committed in 8b04c82"
release21_signoff,jenc_lane,sign-off,0.0516,0.000,0.0103,0,0,13035,"make signoff in a fresh clone of 8b04c82: SIGNOFF PASS, 28 checks (lock not applicable outside the work folder); FLOORPLAN PASS 53.29%; SPARES DECAPS PASS"
release21_signoff,jenc,sign-off,0.0521,0.000,0.0100,0,0,89454,"make signoff in a fresh clone of 8b04c82: SIGNOFF PASS, 29 checks; own checks, FLOORPLAN PASS, four-state pass; exit 0 after 4,111 s; layouts byte-identical to the record runs'"
release21_handoff,jenc,hand-off,,,,,,,"make handoff in a fresh clone of 8b04c82: exit 0 after 872 s; models within 4.6 ps (SS), 3.9 (TT), 2.4 (FF); LEFs, UPF and bumps byte-identical to 2.0.1"
ci_release21,both,CI,,,,,,,"bash .ci/run on a fresh clone of 224c92b, empty HOME: 14 passed, 0 failed in 933 s"
release21_metal_eco,jenc_lane,metal-only change,0.0430,0.000,0.0149,0,0,13035,"make lane-metal-eco on the final lane: spare NAND2 wired into _08564_, 0 router violations, frozen check PASS; lane-metal-eco-fault: FAIL on the moved cell _13778_"
release21_run,jenc_lane,sign-off --release,0.0516,0.000,0.0103,0,0,13035,"signoff run --release in the working build of 224c92b (layouts of the clean run): SIGNOFF PASS, 29 checks, 431 s"
release21_run,jenc,sign-off --release,0.0521,0.000,0.0100,0,0,89454,"signoff run --release in the same build: SIGNOFF PASS, 30 checks, 1,241 s"
ci_release21_final,both,CI,,,,,,,"bash .ci/run on a fresh clone of 57e0e09 (the release record commit), empty HOME: 14 passed, 0 failed in 905 s"
release22_eco_trial,jenc-eco,sign-off --only layout and timing,0.0496,0.000,0.0100,0,0,89454,"first trial of the release 2.2 change (build/signoff/eco_try2): every layout and timing check passed, but the reset tap sat on the worst setup path (net2947) and cost it 2.5 ps; the script now taps a reset branch with 100 ps of slack"
release22_record,jenc-eco,sign-off --record,0.0521,0.000,0.0100,0,0,89454,"signoff run signoff/jenc_eco.toml --record on the change of a9f79e5: SIGNOFF PASS, 30 checks, 2,119 s; frozen 0 changes, 0 cells added, removed, resized or moved, 29 nets rerouted"
release22_lane_release,jenc_lane,sign-off --release,0.0516,0.000,0.0103,0,0,13035,"signoff run --release in the working build of 2729455 (the lane is release 2.1's, byte for byte): SIGNOFF PASS, 29 checks, 1,604 s while other runs shared the machine"
release22_eco_checks,jenc-eco,own checks,,,,,,,"make eco-checks in the working build of 2729455: flat timing, SLVT, read latency, scan shift, idle power, IR maps, spares with the used list, mask layers, floorplan and both four-state runs, all pass in 1,016 s"
ci_release22_first,both,CI,,,,,,,"bash .ci/run on a fresh clone of 4b0542e, empty HOME: 17 passed, 0 failed in 1,795 s, with a whole sign-off run on the machine"
ci_release22,both,CI,,,,,,,"bash .ci/run on a fresh clone of d53ca4f, empty HOME, CORES=8-14: 17 passed, 0 failed in 1,298 s, while the clean-checkout make signoff shared the machine"
release22_clean,both,make signoff,0.0521,0.000,0.0100,0,0,89454,"make signoff in a fresh clone of 5f7766e, empty build/: exit 0 after 10,366 s; SIGNOFF PASS jenc_lane (29 checks), jenc (30) and jenc-eco (31); every own check of both tops, floorplan, four-state, spare and mask layer checks pass; layouts byte-identical to the record run's"
release22_handoff,both,make handoff,,,,,,,"make handoff in a fresh clone of 5f7766e: exit 0 after 1,309 s; models within 4.6 (SS), 3.9 (TT), 2.4 (FF) ps; jenc.lef and the lane's files equal release 2.1's"
release22_eco_release,jenc-eco,sign-off --release,0.0521,0.000,0.0100,0,0,89454,"signoff run signoff/jenc_eco.toml --release -j 12 in the working build of 2ac436a (layouts of the clean run): SIGNOFF PASS, 31 checks, 1,490 s"
release30_fold_lane,jenc_lane,sign-off sources,,,,,,,"signoff run signoff/jenc_lane.toml --only lock,design,bench,coverage,mutants on the folded RTL (185f7ad) at 0.908 ns: PARTIAL with all 5 passing; 26 of 30 mutants (survivors 2, 4, 5, 26)"
release30_fold_top,jenc,sign-off sources,,,,,,,"signoff run signoff/jenc.toml --only lock,design,bench,coverage,mutants on the folded RTL at 0.908 ns: PARTIAL with all 5 passing; bench 15 of 15, 4,000 coefficients per 1,000 cycles"
release30_probe_0909,jenc,bench probe,,,,,,,"--only bench with clk_enc at 0.909 ns in a copy of designs/jenc.json: FAIL, runs test=sparse (lane idle sweep) and test=power (loss sweep), as design review V1 predicts; no sign-off item"
release30_trial_lane,jenc_lane,routed,0.0352,0.000,0.0141,0,,6820,"trial at 0.908 ns with release 2.2's flow (190ccbf): flow +33.6 placed, +26.7 routed; sign-off --only parasitics,slack,clocks,electrical PASS, port skew 25.3 ps, slew 28.2 ps; --early on the placed lane PASS"
release30_trial_top,jenc,routed,0.0166,0.000,0.0109,0,,56214,"trial at 0.908 ns (709d947): flow +48.0 placed, -11.2 after the tree, -52.7 at global route before repair and -2.6 after, +24.0 routed with 89 SLVT; sign-off --only parasitics,slack,clocks,electrical PASS, port skew 43.6 ps; flat +26.6/+13.8 register to register"
release30_lane_ir,jenc_lane,sign-off power and ir,,,,,,,"--only power,ir on the trial lane at 1.1 GHz power: 31.13 mW, drop VDD 0.614%, VSS 0.645% against the 0.8% share"
release30_record_lane,jenc_lane,sign-off --record,0.0352,0.000,0.0141,0,0,13035,"signoff run signoff/jenc_lane.toml --record -j 8 on the final lane (03b897e, final.def md5 402ff1d3): SIGNOFF PASS, 28 checks, 446 s; drop 0.645%, 31.13 mW"
release30_record_top,jenc,sign-off --record,0.0370,0.000,0.0038,0,0,89454,"signoff run signoff/jenc.toml --record -j 10 on the final top (bc93183 layouts, run at 9ba6294): SIGNOFF PASS, 29 checks, 1,031 s; port skew 35.7 ps, drop 0.948%, 142.66 mW"
release30_own_checks,both,own checks,,,,,,,"make own-checks in the working build on the record runs' layouts: flat +35.1/+3.8 ps register to register, SLVT 0.08%, idle 6.42% (after cb06a01), read 7 cycles, scan 24 chains, spares and decaps pass"
release30_handoff_work,both,make handoff,,,,,,,"make handoff in the working build of 2defd8f: models within 2.3 (SS), 2.5 (TT), 1.6 (FF) ps; both LEFs byte-identical to release 2.2's"
release30_handoff,both,make handoff,,,,,,,"make handoff in a fresh clone of 2defd8f, empty build/, CORES=8-14: exit 0 after 730 s; layouts byte-identical to the record runs' (lane 402ff1d3, top 9c825264); models within 2.3/2.5/1.6 ps; both LEFs byte-identical to release 2.2's; idle 6.39% on the flow's own extraction"
release30_metal_eco,jenc_lane,metal-only trial,,,,,,,"make lane-metal-eco lane-metal-eco-fault on release 3.0's routed lane: frozen check passes with base layers, pins and outline kept, and fails on the moved cell hold3733"
release30_ci,both,CI,,,,,,,"bash .ci/run on a fresh clone of e947ee6, empty HOME, CORES=8-14: 15 passed, 0 failed in 1,136 s, under the 20-minute aim, while the clean-checkout make signoff shared the machine"
release30_clean,both,make signoff,0.0352,0.000,0.0038,0,0,89454,"make signoff in a fresh clone of 2defd8f, empty build/: exit 0 after 4,195 s; SIGNOFF PASS jenc_lane (29 checks) and jenc (30), record check included; every own, floorplan and four-state check passes; layouts byte-identical to the record runs'"
release30_release_lane,jenc_lane,sign-off --release,0.0352,0.000,0.0141,0,0,13035,"signoff run signoff/jenc_lane.toml --release -j 12 in the working build of 8c4c5c5 (layouts of 2defd8f): SIGNOFF PASS, 29 checks, 296 s"
release30_release_top,jenc,sign-off --release,0.0370,0.000,0.0038,0,0,89454,"signoff run signoff/jenc.toml --release -j 12 in the working build of 0244d0e (layouts of 2defd8f): SIGNOFF PASS, 30 checks, 903 s"
release30_mutant_proofs,both,mutant proofs,,,,,,,"make -f proofs/proofs.mk mutant-proofs mutant-benches on the folded RTL: every proof holds, every rule checker kills its mutant, the passing survivors pass at 0.908 ns (606 s, then mutant-benches again at 0.908 ns)"
release31_breakdown,both,power breakdown,,,,,,,"python3 signoff/power_breakdown.py on copies of release 3.0's sign-off runs (lane final.def 402ff1d3): groups add to power_mw 31.130 (lane) and 142.659 (top) within 0.01 mW, ten checks each; SRAM clock pins 14.64 mW a lane, 5.71 mW of FIFO banks; duty 0.11/0.11/0.97/0.25/0.25 (banks, AC table, input buffer write and read) and 0.58 (FIFO banks)"
release31_sram_gates_lane,jenc_lane,sign-off,0.0643,0.000,0.0134,0,0,13035,"signoff run signoff/jenc_lane.toml on the SRAM clock gates (9aea0fb): 28 of 29 checks (record still 3.0's), power 21.488 mW"
release31_sram_gates_top,jenc,sign-off,0.0281,0.000,0.0087,0,0,89454,"signoff run signoff/jenc.toml on 9aea0fb's layouts: 28 passed, levels and record failing only as the lane was not yet recorded; power 101.85 mW"
release31_capture_lane,jenc_lane,sign-off --only power,,,,,,,"bank read capture gated (c5cc813): power 21.175 mW, lane layout in its own build folder"
release31_icg4_lane,jenc_lane,sign-off --only power clocks slack electrical,0.0584,0.000,0.0141,,,,"ICGx4 register gates (4e235dc): power 19.963 mW, clocks, electrical and slack pass; an 8-bit floor gave 20.086 mW"
release31_slew55_lane,jenc_lane,sign-off --only power clocks slack electrical,0.0536,0.000,0.0140,,,,"tree slew aim 55 ps in place of 40: 19.891 mW, TT slew 36.0 ps, SS 52.6 ps, setup -4.8 ps against the kept tree; not kept"
release31_sizing_lane,jenc_lane,flow,,,,,,,"repair_timing -recover_power 100 after the tree with setup floors of 60 and 30 ps: no cell resized in either; not kept"
release31_record_lane,jenc_lane,sign-off --record,0.0584,0.000,0.0141,0,0,13035,"signoff run signoff/jenc_lane.toml --record on final.def d47c2b13: SIGNOFF PASS, 28 checks, 319 s, power 19.963 mW"
release31_record_top,jenc,sign-off --record,0.0351,0.000,0.0076,0,0,89454,"signoff run signoff/jenc.toml --record on 6_final.def 7f49011f: SIGNOFF PASS, 29 checks, 927 s, power 94.258 mW"
release31_clean_signoff,both,make signoff,,,,,,,"make signoff in a fresh clone of 8389a32 with an empty build/: exit 0 after 3,840 s; SIGNOFF PASS for jenc_lane (29) and jenc (30), every own, floorplan and four-state check; layouts byte-identical to the record runs'"
release31_handoff,both,make handoff,,,,,,,"make handoff CORES=8-14 in a second fresh clone of 8389a32: exit 0 after 864 s; models within 1.8 (SS), 1.5 (TT), 1.5 (FF) ps; both LEFs byte-identical to release 3.0's"
release31_ci,both,.ci/run,,,,,,,"HOME empty, CORES=8-14, fresh clone of 1ed86e3: 16 passed, 0 failed in 889 s"
release31_release_lane,jenc_lane,sign-off --release,0.0584,0.000,0.0141,0,0,13035,"signoff run signoff/jenc_lane.toml --release in the working build of 1ed86e3 (layouts of 8389a32): SIGNOFF PASS, 29 checks, 259 s"
release31_release_top,jenc,sign-off --release,0.0351,0.000,0.0076,0,0,89454,"signoff run signoff/jenc.toml --release in the working build of 2c1b819 (layouts of 8389a32): SIGNOFF PASS, 30 checks, 727 s"
release31_mutant_benches,both,mutant benches,,,,,,,"make -f proofs/proofs.mk mutant-benches on release 3.1's RTL: the rule checkers kill their six, the five passing survivors pass at 0.908 ns (137 s); mutant-proofs holds for top 104 and 107, the credit model and lane 2, and ends INCONCLUSIVE on top 4"
placed_util_2_1,jenc_lane,placement,,,,,,,"make lane-place in a checkout of 8b04c82 (one thread): 50.31% placed against 53.29% routed, 2.98 points of growth"
placed_util_3_0,jenc_lane,placement,,,,,,,"make lane-place in a checkout of 2defd8f (one thread): 50.37% placed against 53.39% routed, 3.02 points of growth"
placed_util_1_0,jenc_lane,placement,,,,,,,"make lane-place in a checkout of 8b393ec (one thread): 44.47% placed; the floorplan check's placed band 49.6 to 51.9% fails it (exit 1)"
release32_first_top,jenc,routed ECO,-0.00054,-0.00054,0.00921,0,,,"first top with the four repairs (4045f45 plus the bench fix): placed -65.1 ps (merger clock gates behind the new merger reset), final -0.54 ps on sign-off's extraction from s_axis_tlast into the distributor's gate enable"
release32_record_lane,jenc_lane,sign-off --record,0.0584,0.000,0.0141,0,0,13035,"signoff run signoff/jenc_lane.toml -j 4 --record at 354554a's build (layout d47c2b13, as release 3.1): SIGNOFF PASS, 28 checks, 848 s; figures unchanged"
release32_record_top,jenc,sign-off --record,0.0299,0.000,0.0039,0,0,89454,"signoff run signoff/jenc.toml -j 4 --record at 354554a's build: SIGNOFF PASS, 29 checks, 2,655 s (mutants 2,484 s); 94.31 mW, port skew 29.2 ps, TT slew 38.9 ps, drop 0.738%, mutants 26/30 and 18/20"
release32_clean,both,make signoff,0.0299,0.000,0.0039,0,0,,"make signoff in a fresh clone of 0b4e26b: exit 0 after 4,625 s; SIGNOFF PASS jenc_lane (29 checks) and jenc (30); own, floorplan and four-state checks pass; layouts d47c2b13 and a8ab7f1b as in the record runs; flat reg-to-reg +52.1/+3.9 ps, every path +8.8/-3.6 ps"
release32_handoff,jenc,make handoff,,,,,,,"make handoff in a fresh clone of 0b4e26b: exit 0 after 913 s; models on sign-off's extraction within 1.2/0.9/0.9 ps of flat timing; both LEFs byte-identical to release 3.0's"
release32_ci,both,CI,,,,,,,"bash .ci/run on a fresh clone of 0b4e26b with an empty HOME: 16 passed, 0 failed in 1,329 s, beside the clean-checkout run"
release32_release_lane,jenc_lane,sign-off --release,0.0584,0.000,0.0141,0,0,13035,"signoff run signoff/jenc_lane.toml --release in the working build of 5a0f449 (layout d47c2b13): SIGNOFF PASS, 29 checks, 937 s"
release32_release_top,jenc,sign-off --release,0.0299,0.000,0.0039,0,0,89454,"signoff run signoff/jenc.toml --release in the working build of 5a0f449 (layout a8ab7f1b): SIGNOFF PASS, 30 checks, 3,232 s"
