# Lane hand-off views: one Liberty model for the corner named in VIEW_CORNER, and with the slow one the LEF abstract

set corner $::env(VIEW_CORNER)
set asap7_corners [list $corner]
set ::clock_tree_built 1
source flow/jenc_lane/setup.tcl

# One corner a session
# With several corners loaded, every model would take the slow corner's clock to output.
read_db $build/final.odb
read_sdc constraints/jenc_lane/views.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/final.signoff.spef

# Gates' inputs are timed one by one, as sign-off's timer does (tools/timer_reading.tcl)
source tools/timer_reading.tcl

write_timing_model -corner $corner -library_name jenc_lane_$corner $build/jenc_lane_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/jenc_lane.lef
}
