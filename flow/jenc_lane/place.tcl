# Lane placement: port buffers, repair for slew, load and setup at the slow corner, then legal places

source flow/jenc_lane/setup.tcl
open_stage 3_1_global
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $build/reports

# Timing repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
save_stage 3_2_repaired

# Legal places
detailed_placement
check_placement
save_stage 3_3_placed

# Reports
estimate_parasitics -placement
report_worst_slack -max > $build/reports/3_3_placed.slack.txt
report_tns >> $build/reports/3_3_placed.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/3_3_placed.slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/3_3_placed.endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/reports/3_3_placed.paths.txt
report_design_area > $build/reports/3_3_placed.area.txt
source flow/common/cell_mix.tcl
report_cell_mix $build/reports/3_3_placed.area.txt
