# Top level: views, corners and stage files shared by its stages

set design jenc
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/jenc"}]
set sdc constraints/jenc/func.sdc
file mkdir $build/reports

source flow/common/libraries.tcl

# Lane views
# The lane's LEF, and its Liberty at the slow and fast corners once the lane is routed. Until then the top runs
# on a provisional abstract without timing arcs into the lanes.
set lane_lef $::env(LANE_LEF)
set lane_libs [dict create]
foreach corner {slow fast} variable {LANE_LIB_SLOW LANE_LIB_FAST} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set lane_libs $corner $::env($variable)
  }
}

# Corners
# Setup at the slow corner and hold at both. The fast cells are the slow list with FF for SS.
set corner_libs [dict create \
  slow [concat $asap7_ss_libs $asap7_macro_libs] \
  fast [concat [lmap lib $asap7_ss_libs { string map {_SS_ _FF_} $lib }] $asap7_macro_libs]]

proc read_physical_views {} {
  global asap7_tech_lef asap7_cell_lefs asap7_macro_lefs lane_lef
  read_lef $asap7_tech_lef
  foreach lef [concat $asap7_cell_lefs $asap7_macro_lefs [list $lane_lef]] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  global corner_libs lane_libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    if {[dict exists $lane_libs $corner]} {
      read_liberty -corner $corner [dict get $lane_libs $corner]
    }
  }
}

# Open a saved stage with its constraints (the functional mode's unless others are named) and wire values
proc open_stage {name {constraints ""}} {
  global build sdc asap7 asap7_dont_use
  read_timing_views
  read_db $build/$name.odb
  read_sdc [expr {$constraints eq "" ? $sdc : $constraints}]
  source $asap7/setRC.tcl
  set_dont_use $asap7_dont_use
}

# Save a stage as database and DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}
