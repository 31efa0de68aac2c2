# Lane ECO on the routed database: the last setup and hold misses on extracted wires, then the final views

set asap7_corners {ss ff}
set ::clock_tree_built 1
source flow/jenc_lane/setup.tcl
open_stage 6_1_fill
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $build/reports

# Extracted timing
proc extract_and_read {spef} {
  global asap7
  extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
extract_and_read $build/6_2_eco.before.spef
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 30 [format "Routed and extracted: setup %.1f ps, hold %.1f ps." $setup_slack $hold_slack]

# Repair
# Only where extraction shows a miss, or hold under 15 ps: sign-off's own extraction read the fast corner's hold
# 7 ps worse than this one on the first routed lane, and flat timing at the top reads it a few picoseconds worse
# again. The fillers come out (the LOCKED decaps stay), the decaps in the area that the repair's new and resized
# cells need are freed, those cells are placed, their nets are routed again over the standing wires, and the
# rows are filled again with plain fillers.
source flow/common/decaps.tcl
set hold_target 15
if {$setup_slack < 0 || $hold_slack < $hold_target} {
  remove_fillers
  global_route -start_incremental
  set before [decap_snapshot]
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $hold_target
  set changed [decap_changed_since $before]
  set freed [free_decaps_near $changed 1.0]
  utl::info FLW 302 "Repair: [llength $changed] cells new or resized; $freed decaps freed in the area they need."
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build/reports/6_2_eco.drc.rpt
  check_antennas -report_file $build/reports/6_2_eco.antenna.rpt
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement
}

# Final database
# Written ahead of extraction, which drops the router's patches from the database.
save_stage final
utl::info FLW 301 "Decaps in the final database: [decap_summary]."
write_verilog $build/final.v

extract_and_read $build/final.spef
report_worst_slack -max > $build/reports/final.slack.txt
report_worst_slack -min >> $build/reports/final.slack.txt
report_tns -max >> $build/reports/final.slack.txt
report_tns -min >> $build/reports/final.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final.electrical.txt
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/final.setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/final.hold_$corner.txt
}
report_clock_skew > $build/reports/final.skew.txt
report_design_area > $build/reports/final.area.txt
source flow/common/cell_mix.tcl
report_cell_mix $build/reports/final.area.txt
