# Top level placement: port buffers, repair for slew, load and setup at the slow corner, then legal places

source flow/jenc/setup.tcl
open_stage 3_1_global
set_routing_layers -signal M2-M7 -clock M4-M7

# Regions
# The regions have placed each unit beside its pins and lane. Repair would put new buffers into their driver's
# region, so a net that leaves its region, such as the reset from the middle, would be buffered from there alone.
# The regions go now, and the cells stay where global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Timing repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
save_stage 3_2_repaired

# Legal places
detailed_placement
check_placement -verbose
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
