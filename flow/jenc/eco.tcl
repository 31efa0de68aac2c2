# Top level ECO on the routed database: the last setup, hold and limit repairs on extracted wires, then the
# final database and DEF

set ::clock_tree_built 1
source flow/jenc/setup.tcl
open_stage 5_route
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Before
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
report_worst_slack -max > $build/reports/6_final.before.txt
report_worst_slack -min >> $build/reports/6_final.before.txt
report_tns -max >> $build/reports/6_final.before.txt

# Repair rounds
# Each round repairs on extracted wires, routes the changed nets again and keeps the round only if it gains.
# Fillers in the way of new cells are taken out by the repair and put back after it.
remove_fillers
repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin 5 -hold_margin 10 \
  -extract_args [list -ext_model_file $asap7/rcx_patterns.rules] \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose
save_stage 6_final

# Reports on extracted wires
# The timer takes extracted wires only from a SPEF, which is read for each corner alone.
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_worst_slack -max > $build/reports/6_final.slack.txt
report_worst_slack -min >> $build/reports/6_final.slack.txt
report_tns -max >> $build/reports/6_final.slack.txt
report_tns -min >> $build/reports/6_final.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final.electrical.txt
report_checks -path_delay max -group_path_count 30 -format end > $build/reports/6_final.endpoints.txt
report_checks -path_delay min -group_path_count 30 -format end > $build/reports/6_final.hold_endpoints.txt
report_design_area > $build/reports/6_final.area.txt

# Lane read path of lane 0: request from the merger and return to the repeater register
set lane_report $build/reports/6_final.lane_read.txt
report_checks -scenes slow -from [get_pins u_merger.rd_*/CLK] -to [get_pins u_boundary0.pin_rd_*/D] \
  -path_delay max -fields {slew cap fanout} > $lane_report
report_checks -scenes slow -from [get_pins u_boundary0.rd_data*/CLK] -to [get_pins u_read_repeater.out_data*/D] \
  -path_delay max -fields {slew cap fanout} >> $lane_report
report_checks -scenes slow -from [get_pins u_read_repeater.out_data*/CLK] -path_delay max \
  -fields {slew cap fanout} >> $lane_report
report_checks -scenes fast -to [get_pins u_boundary0.pin_rd_*/D] -path_delay min >> $lane_report
