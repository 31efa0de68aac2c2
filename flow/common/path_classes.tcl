# Worst setup path of each path class at the slow corner, one line a class, for the run records. A class is a
# name, a list of start objects (empty for any) and a list of end objects (empty for any).
proc report_path_classes {classes path {scene ""}} {
  set handle [open $path w]
  puts $handle [format "%-26s %10s  %s" class "slack ps" "worst path"]
  foreach class $classes {
    lassign $class name from to
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {$scene ne ""} {
      lappend options -scenes $scene
    }
    if {[llength $from]} {
      lappend options -from $from
    }
    if {[llength $to]} {
      lappend options -to $to
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
      puts $handle [format "%-26s %10s  %s" $name - "no path"]
      continue
    }
    # One path comes from each path group, so the worst is picked among them.
    set worst [lindex $paths 0]
    foreach candidate $paths {
      if {[$candidate slack] < [$worst slack]} {
        set worst $candidate
      }
    }
    # The path's pins run from its end back to its launching clock's tree.
    set start ""
    foreach pin [[$worst path] pins] {
      if {![sta::is_clock $pin]} {
        set start [get_full_name $pin]
      }
    }
    set end [get_full_name [$worst pin]]
    puts $handle [format "%-26s %10.2f  %s -> %s" $name [sta::time_sta_ui [$worst slack]] $start $end]
  }
  close $handle
}
