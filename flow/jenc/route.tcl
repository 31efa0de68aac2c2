# Top level detailed routes on M2 to M7, then fill

set ::clock_tree_built 1
source flow/jenc/setup.tcl
open_stage 5_1_grt
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
global_route

# Antennas
# The technology LEF states no antenna rules, so this is a record rather than a repair.
check_antennas -report_file $build/reports/5_route.antenna.txt

# Decaps (flow/common/decaps.tcl), LOCKED, before detailed routing
source flow/common/decaps.tcl
insert_decaps
global_connect
check_placement
save_stage 5_1_decaps

# Detailed routes
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/5_route.drc.rpt -verbose 0

# Fill
# The gaps that the decaps left are filled for the density rules with plain fillers, since decap cells placed
# after routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose
save_stage 5_route
utl::info FLW 301 "Decaps after detailed routing: [decap_summary]."

# Reports on extracted wires
# The timer takes extracted wires only from a SPEF, which is read for each corner alone.
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
report_worst_slack -max > $build/reports/5_route.slack.txt
report_worst_slack -min >> $build/reports/5_route.slack.txt
report_tns -max >> $build/reports/5_route.slack.txt
report_tns -min >> $build/reports/5_route.slack.txt
report_checks -path_delay max -group_path_count 30 -format end > $build/reports/5_route.endpoints.txt
report_checks -path_delay min -group_path_count 30 -format end > $build/reports/5_route.hold_endpoints.txt
report_design_area > $build/reports/5_route.area.txt
source flow/common/cell_mix.tcl
report_cell_mix $build/reports/5_route.area.txt
