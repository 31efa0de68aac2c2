# Top level global routes, with a repair on their wires at both corners

set ::clock_tree_built 1
source flow/jenc/setup.tcl
open_stage 4_cts
set_propagated_clock [all_clocks]

# Wire values fitted to this top's extraction
# The kit's values read the cross-strip paths some 35 ps slower than the routed layout, and the repair here
# then fixed paths that meet once routed (runs/top_wire_rc.rst).
source flow/jenc/wire_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Global routes
global_route -congestion_report_file $build/reports/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/5_1_grt.slack.txt
report_worst_slack -min >> $build/reports/5_1_grt.slack.txt
report_tns >> $build/reports/5_1_grt.slack.txt
report_checks -path_delay max -group_path_count 30 -format end > $build/reports/5_1_grt.endpoints.txt

# Repair on the global routes, at both corners
# Only timing: a design repair here priced every wire that crosses a lane's edge as too long and added some 7,000
# buffers, which cost 600 ps (runs/top_layout.rst).
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
source flow/common/decaps.tcl
pad_clock_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/5_1_grt.congestion_after_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> $build/reports/5_1_grt.slack.txt
report_worst_slack -min >> $build/reports/5_1_grt.slack.txt
report_tns >> $build/reports/5_1_grt.slack.txt
save_stage 5_1_grt

