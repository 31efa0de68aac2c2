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

# Threshold flavours
# Every stage places and repairs with LVT and RVT cells. The functional ECO then swaps the cells of the slowest
# paths for their SLVT twins (flow/jenc/vt_swap.tcl). It reads the SLVT views just before the swap, so that its
# repair rounds run as before, and every later session, which sets ::slvt_views, reads them on opening. SLVT
# stays out of every repair.
proc read_slvt_views {} {
  global asap7
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  foreach corner {slow fast} grade {SS FF} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty -corner $corner [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${kind}_SLVT_${grade}_nldm_${date}.lib*] 0]
    }
  }
  set_dont_use {*_ASAP7_75t_SL}
}

# Open a saved stage with its constraints (the functional mode's unless others are named) and wire values
proc open_stage {name {constraints ""}} {
  global build sdc asap7 asap7_dont_use
  read_timing_views
  read_db $build/$name.odb
  if {[info exists ::slvt_views] && $::slvt_views} {
    read_slvt_views
  }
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
