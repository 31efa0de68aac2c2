# Top level ECO on the routed database: the last setup, hold and limit repairs of the functional mode on
# extracted wires

set ::clock_tree_built 1
source flow/jenc/setup.tcl
source flow/common/decaps.tcl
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

# Edits: lockup latches on the top's chains, and the clamp enable's driver
source tools/routed_repair.tcl
source flow/jenc/scan.tcl
source flow/jenc/routed_edit.tcl
source flow/jenc/lockup.tcl
source flow/jenc/clamp_enable.tcl
source flow/jenc/hold_trim.tcl
insert_lockup_latches 20 4
clamp_enable_driver

# Hold buffers over-fixed on estimated wires (flow/jenc/hold_trim.tcl)
# A buffer goes where its paths keep 30 ps of hold slack at the fast corner without it. That is the repair
# rounds' 10 ps margin and 20 ps for the new routes and the drivers' larger loads, which the estimate of a removal
# leaves out; on extracted wires that estimate was up to 9 ps optimistic. The step runs ahead of the clamp enable
# tap and the repair rounds, so that they get the setup slack it frees.
trim_hold_buffers $asap7/rcx_patterns.rules 10 20

# Clamp enable clock tap, nearest 30 ps ahead of the port registers' mean, before the repair rounds
# Placed after them and held to the register's setup slack, the tap could not come within the port skew limit
# once the boundaries' hold buffers had slowed the clamp paths; the rounds now make up that slack.
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/6_1_eco.spef
read_spef -corner slow $build/6_1_eco.spef
read_spef -corner fast $build/6_1_eco.spef
clamp_enable_tap 0

# Repair rounds (tools/routed_repair.tcl)
# Each round repairs on extracted wires, with 5 ps of setup margin and 10 ps of hold margin, routes the changed
# nets again and keeps the round only if it gains. Fillers in the way of new cells are taken out by the repair
# and put back after it.
remove_fillers
set before [decap_snapshot]
routed_repair_functional $asap7/rcx_patterns.rules
decap_report_moves $before "Functional repair rounds"

# Clamp enable clock tap again, on the repaired layout's extracted wires, only as late as its setup slack allows
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/6_1_eco.spef
read_spef -corner slow $build/6_1_eco.spef
read_spef -corner fast $build/6_1_eco.spef
clamp_enable_tap

# Threshold swap of the slowest paths (flow/jenc/vt_swap.tcl), on wires extracted again
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/6_1_eco.spef
read_spef -corner slow $build/6_1_eco.spef
read_spef -corner fast $build/6_1_eco.spef
source flow/jenc/vt_swap.tcl
read_slvt_views
swap_slow_paths_to_slvt 20 3

# Scan enable and test mode trees
# Every mode holds scan_en and test_mode constant, so no repair sees the slew of their trees, and the scan enable
# nets across the strip reached 380 ps against the library's 320 ps. Their limits are repaired with the constants
# lifted, the paths that this would open cut (from the two ports, and into the scan inputs), and the slew limit
# 10% under the library's for the maximum-RC corner, which read the same pins 12% slower than this extraction.
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/6_1_eco.spef
read_spef -corner slow $build/6_1_eco.spef
read_spef -corner fast $build/6_1_eco.spef
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_false_path -to [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SI"]
set_max_transition 288 [current_design]
set before [decap_snapshot]
routed_repair_limits $asap7/rcx_patterns.rules
decap_report_moves $before "Limit repair rounds"
report_check_types -max_slew -max_capacitance -violators
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 6_1_eco
utl::info FLW 301 "Decaps in 6_1_eco: [decap_summary]."
