# Lane routing: global routes judged and repaired, then detailed routes on M2 to M6

set asap7_corners {ss ff}
set ::clock_tree_built 1
source flow/jenc_lane/setup.tcl
source flow/common/decaps.tcl
open_stage 4_cts
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
file mkdir $build/reports

# Global routes
global_route -verbose -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/5_1_grt.before_repair.txt
report_worst_slack -min >> $build/reports/5_1_grt.before_repair.txt
report_tns -max >> $build/reports/5_1_grt.before_repair.txt

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
pad_clock_cells
detailed_placement
global_route -end_incremental
check_placement
save_stage 5_1_grt

estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/5_1_grt.slack.txt
report_worst_slack -min >> $build/reports/5_1_grt.slack.txt
report_tns -max >> $build/reports/5_1_grt.slack.txt
report_tns -min >> $build/reports/5_1_grt.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_1_grt.electrical.txt
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/5_1_grt.setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/5_1_grt.hold_$corner.txt
}

# Decaps (flow/common/decaps.tcl), LOCKED, before detailed routing
insert_decaps
global_connect
check_placement
save_stage 5_1_decaps

# Detailed routes
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build/reports/5_2_route.drc.rpt

# Antennas
# The kit's technology LEF has no antenna rules, so this check finds nothing by construction; it runs to show so.
check_antennas -report_file $build/reports/5_2_route.antenna.rpt

save_stage 5_2_route
utl::info FLW 301 "Decaps after detailed routing: [decap_summary]."

