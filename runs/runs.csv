run,design,stage,WNS_ns,TNS_ns,hold_ns,overflow,DRC,area_um2,notes
trial_synthesis_sb2,jenc_lane,synthesis,0.006,0.000,,,,5402.5,"STAGE_BLOCKS=2: 8746 cells (3804 flops, 488 ICGx1), cells 1687 um2 + SRAMs 3715 um2 by Liberty; slack by the synthesis estimate"
trial_synthesis_sb3,jenc_lane,synthesis,-0.000,0.000,,,,5799.9,"STAGE_BLOCKS=3: 10599 cells (4645 flops, 641 ICGx1), cells 2085 um2 + SRAMs 3715 um2 by Liberty; slack by the synthesis estimate"
trial_placement_sb2,jenc_lane,placement,0.079,0.000,,,,5896,"STAGE_BLOCKS=2 at the slow corner, ideal clocks, SRAM timing typical-only (estimate); core 180.4 x 90.2 um, 36.3% placed; 11874 instances with 2329 taps"
trial_placement_sb3,jenc_lane,placement,0.099,0.000,,,,6373,"STAGE_BLOCKS=3 at the slow corner, ideal clocks, SRAM timing typical-only (estimate); core 180.4 x 90.2 um, 39.3% placed; 13942 instances with 2329 taps"
eqcheck_lane,jenc_lane,global placement,,,,,,,"netlist of the global placement proved equal to the RTL (exit 0) with an x of the reference free to take any value; undecided (exit 2) before"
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
