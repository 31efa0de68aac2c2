# Write the constraints of one mode as plain SDC on the final top, for the hand-off

set ::clock_tree_built 1
set ::slvt_views 1
source flow/jenc/setup.tcl
set mode $::env(HANDOFF_MODE)
open_stage 6_final constraints/jenc/$mode.sdc
write_sdc $::env(HANDOFF_SDC)
