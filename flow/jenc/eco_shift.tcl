# Top level ECO on the routed database, second part: hold of the scan shift mode on extracted wires

set ::clock_tree_built 1
set ::slvt_views 1
source flow/jenc/setup.tcl
source flow/common/decaps.tcl
open_stage 6_1_eco constraints/jenc/shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold in shift
# In shift both clock ports carry the tester's one clock, and clk_cfg's tree is some 350 ps shorter than
# clk_enc's. Each chain step from one clock into the other goes through a lockup latch (flow/jenc/lockup.tcl),
# and the held crossings' functional D pins have no hold check in shift (constraints/jenc/shift.sdc), so on the
# committed layout this repair finds hold met at its 5 ps margin and adds nothing. It stays for the chain steps
# within one clock. Setup in shift has 10 ns.
remove_fillers
source tools/routed_repair.tcl
set before [decap_snapshot]
routed_repair_shift_hold $asap7/rcx_patterns.rules
decap_report_moves $before "Shift hold repair rounds"
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 6_final
utl::info FLW 301 "Decaps in 6_final: [decap_summary]."

extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_worst_slack -min > $build/reports/6_final.shift_hold.txt
report_tns -min >> $build/reports/6_final.shift_hold.txt
report_checks -path_delay min -group_path_count 20 -format end >> $build/reports/6_final.shift_hold.txt
