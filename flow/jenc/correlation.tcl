# Endpoint slacks at global route against the routed layout, in three runs of this script (make top-correlation)
# CORRELATION_SIDE=grt rebuilds the global routes of 4_cts and times them as flow/jenc/grt.tcl does before its
# repair, and CORRELATION_SIDE=repaired does the same on 5_1_grt, whose cells are those of the routed layout.
# CORRELATION_SIDE=routed times 5_route on extracted wires as the functional ECO does before its edits, then
# joins the three into reports/correlation.txt.

set ::clock_tree_built 1
source flow/jenc/setup.tcl
set side $::env(CORRELATION_SIDE)

# Timing of one side
if {$side in {grt repaired}} {
  open_stage [expr {$side eq "grt" ? "4_cts" : "5_1_grt"}]
  set_propagated_clock [all_clocks]
  source flow/jenc/wire_rc.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route
  estimate_parasitics -global_routing -spef_file $build/correlation_$side.spef
} elseif {$side eq "routed"} {
  open_stage 5_route
  set_propagated_clock [all_clocks]
  set_routing_layers -signal M2-M7 -clock M4-M7
  extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
  write_spef $build/correlation.spef
  read_spef -corner slow $build/correlation.spef
  read_spef -corner fast $build/correlation.spef
} else {
  utl::error FLW 90 "CORRELATION_SIDE is grt, repaired or routed, not $side."
}

proc picoseconds {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1e-6} { return nan }
  format %.2f [expr {$seconds * 1e12}]
}

# Every endpoint with its slack and the clock arrivals at the launching and capturing registers, in ps
proc write_endpoints {handle check scene min_max} {
  set ends [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 91 "No $min_max path ends at the $scene corner."
  }
  foreach end $ends {
    set first [lindex [get_property $end points] 0]
    set launch [picoseconds [$first arrival]]
    set capture nan
    if {[$end is_check]} {
      set capture [picoseconds [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
    }
    puts $handle "$check [get_full_name [$end pin]] [picoseconds [$end slack]] $launch $capture"
  }
}
set handle [open $build/reports/correlation_$side.ends w]
write_endpoints $handle setup slow max
write_endpoints $handle hold fast min
close $handle
report_worst_slack -max
report_worst_slack -min
if {$side ne "routed"} exit

# Table of the three timings
proc read_endpoints {path} {
  if {![file exists $path]} {
    utl::error FLW 92 "$path is missing: run this script with CORRELATION_SIDE grt and repaired first."
  }
  set table [dict create setup {} hold {}]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign $line check name slack launch capture
    set known [dict get $table $check]
    if {![dict exists $known $name] || $slack < [lindex [dict get $known $name] 0]} {
      dict set table $check $name [list $slack $launch $capture]
    }
  }
  close $handle
  return $table
}
foreach name {grt repaired routed} {
  set timing($name) [read_endpoints $build/reports/correlation_$name.ends]
}

proc worst {ends count} {
  set rows {}
  dict for {name values} $ends {
    lappend rows [list $name [lindex $values 0]]
  }
  lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]
}

proc difference {a b index} {
  set x [lindex $a $index]
  set y [lindex $b $index]
  if {$x eq "nan" || $y eq "nan"} { return "      -" }
  format %7.1f [expr {$x - $y}]
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc table_rows {handle check order count} {
  global timing
  puts $handle [format "%-56s %7s %7s %7s %7s %7s %7s %7s" endpoint grt rep rt grt-rt rep-rt d.lnch d.capt]
  set before {}
  set after {}
  foreach row [worst [dict get $timing($order) $check] $count] {
    set name [lindex $row 0]
    set values {}
    foreach side {grt repaired routed} {
      if {[dict exists $timing($side) $check $name]} {
        lappend values [dict get $timing($side) $check $name]
      }
    }
    if {[llength $values] < 3} {
      puts $handle [format "%-56s %s" $name "not an endpoint in all three timings"]
      continue
    }
    lassign $values g p r
    lappend before [expr {[lindex $g 0] - [lindex $r 0]}]
    lappend after [expr {[lindex $p 0] - [lindex $r 0]}]
    puts $handle [format "%-56s %7.1f %7.1f %7.1f %7.1f %7.1f %7s %7s" $name [lindex $g 0] [lindex $p 0] [lindex $r 0] \
      [lindex $before end] [lindex $after end] [difference $p $r 1] [difference $p $r 2]]
  }
  puts $handle [format "%-56s %23s %7.1f %7.1f" "mean of [llength $before]" "" [mean $before] [mean $after]]
}

# Mean and spread of an estimate against the routed layout, over the endpoints within a window of the routed worst
proc summary {handle check side window} {
  global timing
  set ranked [dict get $timing(routed) $check]
  set limit [expr {[lindex [worst $ranked 1] 0 1] + $window}]
  set differences {}
  dict for {name values} $ranked {
    if {[lindex $values 0] > $limit || ![dict exists $timing($side) $check $name]} continue
    lappend differences [expr {[lindex [dict get $timing($side) $check $name] 0] - [lindex $values 0]}]
  }
  set average [mean $differences]
  set square 0.0
  foreach difference $differences {
    set square [expr {$square + ($difference - $average) ** 2}]
  }
  puts $handle [format "%-5s %-8s - routed over %5d endpoints within %3.0f ps of the routed worst: mean %6.1f ps, sd %5.1f ps" \
    $check $side [llength $differences] $window $average [expr {sqrt($square / max(1, [llength $differences]))}]]
}

set handle [open $build/reports/correlation.txt w]
puts $handle "Slack in ps: global route before its repair (grt) and after it (rep), both estimated as the global-route"
puts $handle "stage does, against the routed layout on extracted wires (rt). The repaired global routes carry the same"
puts $handle "cells as the routed layout. d.lnch and d.capt are rep-rt of the launching and capturing clock arrivals."
puts $handle ""
puts $handle "Setup at the slow corner, 20 worst endpoints of the routed layout"
table_rows $handle setup routed 20
puts $handle ""
puts $handle "Setup at the slow corner, 20 worst endpoints at global route before repair"
table_rows $handle setup grt 20
puts $handle ""
puts $handle "Hold at the fast corner, 10 worst endpoints of the routed layout"
table_rows $handle hold routed 10
puts $handle ""
puts $handle "Hold at the fast corner, 10 worst endpoints at global route before repair"
table_rows $handle hold grt 10
puts $handle ""
foreach check {setup hold} {
  foreach side {grt repaired} {
    summary $handle $check $side 100
  }
}
close $handle
