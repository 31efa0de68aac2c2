# Lane fill after routing

set asap7_corners {ss ff}
set ::clock_tree_built 1
source flow/jenc_lane/setup.tcl
open_stage 5_2_route

# Fill
# Plain fillers only, in the gaps that the decaps left (one to three sites): placed after routing, they carry
# nothing but the rails, so the routed wires keep their spacing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

save_stage 6_1_fill
source flow/common/decaps.tcl
utl::info FLW 301 "Decaps after fill: [decap_summary]."
