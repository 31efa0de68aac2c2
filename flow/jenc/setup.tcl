# Top level: views, folders and stage files

source flow/common/libraries.tcl

set results $::env(RESULTS)
set netlist $::env(NETLIST)
set lane_lef $::env(LANE_LEF)
set lane_lib [expr {[info exists ::env(LANE_LIB)] ? $::env(LANE_LIB) : ""}]
file mkdir $results

# The top routes signals on M2 to M7 and keeps M8 and M9 for the supplies.
set signal_layers M2-M7

# Planned instance count of the top, by which the strip is sized until synthesis reaches it
set planned_instances 15000

proc read_timing_views {} {
  global asap7_ss_libs asap7_macro_libs lane_lib
  foreach lib [concat $asap7_ss_libs $asap7_macro_libs] {
    read_liberty $lib
  }
  if {$lane_lib ne ""} {
    read_liberty $lane_lib
  }
}

proc load_stage {name} {
  global results asap7_dont_use
  read_timing_views
  read_db $results/$name.odb
  set_dont_use $asap7_dont_use
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
