# Flat timing of the top with its four lanes in one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Cell views of the corner, every threshold
foreach vt {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${date}.lib*] 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design jenc

# Parasitics
proc read_parasitics {} {
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}
read_parasitics

# Constraints
# Behind a clock tree the port budgets count from the mean clock arrival, which the constraints measure as they
# are read, so the clocks are propagated first. The loads that they set need the parasitics read again.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc constraints/jenc/$mode.sdc
read_parasitics

# Lane SRAMs
# The top's constraints derate only the FIFO's macro, since the others sit inside the lanes. Flat, they get the
# derate that the lane's own constraints give them.
set lane_srams [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late 1.10 -cell_delay $lane_srams

# A database without a clock tree keeps its clocks ideal.
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

puts "FLAT instances [llength [get_cells -hierarchical *]]"
puts "FLAT setup_wns [sta::worst_slack -max]"
puts "FLAT setup_tns [sta::total_negative_slack -max]"
puts "FLAT hold_wns [sta::worst_slack -min]"
puts "FLAT hold_tns [sta::total_negative_slack -min]"

# Register to register, SRAMs included
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts "FLAT internal_${check}_wns [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]"
}

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set fields {slew cap fanout}
report_checks -from $launch -to $capture -path_delay max -group_path_count 10 -sort_by_slack -fields $fields \
  -format full_clock_expanded > $report
report_checks -from $launch -to $capture -path_delay min -group_path_count 10 -sort_by_slack -fields $fields \
  -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields $fields -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields $fields -format full_clock_expanded >> $report
