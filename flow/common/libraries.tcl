# ASAP7 views used by every level: slow-corner cells of the chosen thresholds and the kit SRAMs

set asap7 $::env(FLOW_HOME)/platforms/asap7
set asap7_vts [expr {[info exists ::env(ASAP7_VTS)] ? $::env(ASAP7_VTS) : {L R}}]

foreach corner {SS TT FF} {
  set libs {}
  foreach vt $asap7_vts {
    lappend libs \
      $asap7/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $asap7/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $asap7/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $asap7/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  set asap7_[string tolower $corner]_libs $libs
}
set asap7_srams {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set asap7_macro_libs [lmap sram $asap7_srams { string cat $asap7/lib/NLDM/$sram.lib }]

set asap7_tech_lef $asap7/lef/asap7_tech_1x_201209.lef
set asap7_cell_lefs [lmap vt $asap7_vts { string cat $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set asap7_macro_lefs [lmap sram $asap7_srams { string cat $asap7/lef/$sram.lef }]

# Cells kept out
# The small and fractional sizes crowd the pins, as the kit's own flow finds. DFFHQx4 has no scan twin, and scan
# flops come in only by the swap after the floorplan. Register clock gates go up to ICGx5, and the larger ones
# are for the SRAM clocks, which the RTL places itself.
set asap7_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* DFFASR* SDF* ICGx6* ICGx8*}
