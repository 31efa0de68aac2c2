# Netlist and parasitics of a saved layout for the checks that read a level flat

set database $::env(VIEW_DB)
set out $::env(VIEW_OUT)
set stage $::env(VIEW_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

foreach vt {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $group _] kind date
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_TT_nldm_${date}.lib*]
    read_liberty [lindex $lib 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

if {[string match *.def $database]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
      [lmap sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} { string cat $platform/lef/$sram.lef }] \
      $::env(VIEW_LEFS)] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
source $platform/setRC.tcl

# Fill and decap cells carry no signal and would only slow the simulations down.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v

# A routed layout is extracted; a placed one only gets the placer's estimate, which is written out as SPEF so
# that the flat session can read it under each lane's instance path.
if {$stage eq "routed"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/parasitics.spef
} else {
  estimate_parasitics -placement -spef_file $out/parasitics.spef
}
write_def $out/layout.def
puts "VIEWS [llength [[ord::get_db_block] getInsts]] instances written to $out"
