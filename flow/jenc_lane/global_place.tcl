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

# Spare clusters (flow/common/spares.tcl), FIXED before detailed placement, the clock tree and repair. A reach of
# 17 um from a cluster's centre leaves 3 um of the 20 um allowed for detailed placement and the cells that the
# tree and repair add.
source flow/common/spares.tcl
insert_spares jenc_lane 17

save_stage 3_1_global
