# Static IR drop of one level's supply nets at full load, written as voltages of every cell pin

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(IR_OUT)
set database $::env(IR_DB)

foreach vt {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_TT_nldm_${date}.lib*] 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

if {[string match *.def $database]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
      [lmap sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} { string cat $platform/lef/$sram.lef }] \
      $::env(IR_LEFS)] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl

# The kit's LEF gives M8 and M9 no resistance, and a layout read from DEF keeps none, so they get the
# extraction rules' values here, as the top's grid script gives them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
}

# Activity of the level's own cells from the workload, and fixed powers for SRAMs and lanes
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_activity_annotation
set powers [open $::env(IR_POWERS)]
while {[gets $powers line] >= 0} {
  lassign $line inst watts
  set_pdnsim_inst_power -inst $inst -power $watts
}
close $powers
report_power

# Each net from its own sources
foreach {net volts} $::env(IR_NETS) {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[file exists $out/$net.vsrc]} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv
  }
}
puts "IR done"
