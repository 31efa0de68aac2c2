# Power of every instance of the top and its four lanes at the typical corner, from a SAIF of one run

set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_TT_nldm_${date}.lib*] 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_LANE_NETLIST)
link_design jenc
read_sdc constraints/jenc/func.sdc

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(POWER_LANE_SPEF)
}
read_spef $::env(POWER_TOP_SPEF)
if {$::env(POWER_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

report_power -digits 6
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
puts "POWER leaves [llength $leaves]"
report_power -instances $leaves -digits 6 > $::env(POWER_INSTANCES)
