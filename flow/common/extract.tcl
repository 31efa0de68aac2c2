# Wires of a saved stage as sign-off extracts them, with OpenROAD's extractor on the stage's DEF

source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set stage $::env(EXTRACT_STAGE)

read_lef $asap7_tech_lef
set cell_lefs [concat $asap7_cell_lefs [list $asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef]]
set block_lefs [expr {[info exists ::env(EXTRACT_BLOCK_LEFS)] ? $::env(EXTRACT_BLOCK_LEFS) : {}}]
foreach lef [concat $cell_lefs $asap7_macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $build/$stage.def

# Cut resistances
# The technology LEF gives the cut layers no resistance, and the extractor takes a via's from there. Set them to
# the platform's via values (setRC.tcl, in kohm), which are sign-off's too.
set handle [open $asap7/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000}]
  }
}
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/$stage.signoff.spef
