run,design,stage,WNS_ns,TNS_ns,hold_ns,overflow,DRC,area_um2,notes
trial_synthesis_sb2,jenc_lane,synthesis,0.006,0.000,,,,5402.5,"STAGE_BLOCKS=2: 8746 cells (3804 flops, 488 ICGx1), cells 1687 um2 + SRAMs 3715 um2 by Liberty; slack by the synthesis estimate"
trial_synthesis_sb3,jenc_lane,synthesis,-0.000,0.000,,,,5799.9,"STAGE_BLOCKS=3: 10599 cells (4645 flops, 641 ICGx1), cells 2085 um2 + SRAMs 3715 um2 by Liberty; slack by the synthesis estimate"
trial_placement_sb2,jenc_lane,placement,0.079,0.000,,,,5896,"STAGE_BLOCKS=2 at the slow corner, ideal clocks, SRAM timing typical-only (estimate); core 180.4 x 90.2 um, 36.3% placed; 11874 instances with 2329 taps"
trial_placement_sb3,jenc_lane,placement,0.099,0.000,,,,6373,"STAGE_BLOCKS=3 at the slow corner, ideal clocks, SRAM timing typical-only (estimate); core 180.4 x 90.2 um, 39.3% placed; 13942 instances with 2329 taps"
eqcheck_lane,jenc_lane,global placement,,,,,,,"netlist of the global placement proved equal to the RTL (exit 0) with an x of the reference free to take any value; undecided (exit 2) before"
