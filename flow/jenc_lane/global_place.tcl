# Lane global placement: a first placement to order the scan chains, then the timing-driven one

source flow/jenc_lane/setup.tcl
source flow/common/scan.tcl
open_stage 2_2_pdn
set_routing_layers -signal M2-M6 -clock M4-M6

# Scan chains by location
global_placement -density 0.6
stitch_scan_chains 5

# Timing-driven placement
global_placement -timing_driven -routability_driven -density 0.6 -skip_initial_place

save_stage 3_1_global
