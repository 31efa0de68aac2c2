# Reports on the final top: functional mode on extracted wires, each corner alone

set ::clock_tree_built 1
set ::slvt_views 1
source flow/jenc/setup.tcl
open_stage 6_final
set_propagated_clock [all_clocks]

# Wires as sign-off extracts them (flow/common/extract.tcl), read for each corner alone
# The router's own extraction (6_final.spef) gives some clock trunks up to 17% less capacitance than sign-off's
# extractor. On release 3.0 it read the worst hold path 5 ps better than sign-off did.
read_spef -corner slow $build/6_final.signoff.spef
read_spef -corner fast $build/6_final.signoff.spef
report_worst_slack -max > $build/reports/6_final.slack.txt
report_worst_slack -min >> $build/reports/6_final.slack.txt
report_tns -max >> $build/reports/6_final.slack.txt
report_tns -min >> $build/reports/6_final.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final.electrical.txt
report_checks -path_delay max -group_path_count 30 -format end > $build/reports/6_final.endpoints.txt
report_checks -path_delay min -group_path_count 30 -format end > $build/reports/6_final.hold_endpoints.txt
report_design_area > $build/reports/6_final.area.txt
source flow/common/cell_mix.tcl
report_cell_mix $build/reports/6_final.area.txt

# Lane read path of lane 0: request from the merger and return to the repeater register
set lane_report $build/reports/6_final.lane_read.txt
report_checks -scenes slow -from [get_pins u_merger.rd_*/CLK] -to [get_pins u_boundary0.pin_rd_*/D] \
  -path_delay max -fields {slew cap fanout} > $lane_report
report_checks -scenes slow -from [get_pins u_boundary0.rd_data*/CLK] -to [get_pins u_read_repeater.out_data*/D] \
  -path_delay max -fields {slew cap fanout} >> $lane_report
report_checks -scenes slow -from [get_pins u_read_repeater.out_data*/CLK] -path_delay max \
  -fields {slew cap fanout} >> $lane_report
report_checks -scenes fast -to [get_pins u_boundary0.pin_rd_*/D] -path_delay min >> $lane_report

# Clamp enable clock against the mean of the port registers
source flow/jenc/routed_edit.tcl
source flow/jenc/clamp_enable.tcl
lassign [port_register_mean] mean count
set clamp_arrival [slow_clock_arrival [get_pins [clamp_enable_register [ord::get_db_block]]/CLK]]
set handle [open $build/reports/6_final.clamp_enable.txt w]
puts $handle [format "clamp enable clock %.1f ps, port register mean %.1f ps (%d registers), %.1f ps ahead" \
  $clamp_arrival $mean $count [expr {$mean - $clamp_arrival}]]
close $handle
