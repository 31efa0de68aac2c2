# Lane partition: names and views shared by its stages

set design jenc_lane
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/jenc_lane"}]
set sdc constraints/jenc_lane/func.sdc

source flow/common/platform.tcl

# Open a saved stage with its constraints and wire values
proc open_stage {name} {
  global build sdc asap7
  read_db $build/$name.odb
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $asap7/setRC.tcl
}

# Save a stage as database and DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}
