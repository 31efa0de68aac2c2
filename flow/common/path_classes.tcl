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

# SRAM clocks against their registers, one line a macro clock pin: the pin's clock arrival at the slow corner,
# the mean arrival at the registers that launch its inputs and at those that capture its read data, the worst
# setup slack into and out of the macro, the worst hold slack into it at the fast corner and the hold buffers
# on its inputs.
proc report_sram_clocks {path slow fast} {
  set handle [open $path w]
  puts $handle [format "%-44s %8s %8s %8s %8s %8s %8s %5s" "SRAM clock pin" "arrival" "launch" "capture" \
    "setup in" "setup out" "hold in" "hold"]
  foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set clock_pins {}
    set data_pins {}
    foreach pin $inputs {
      if {[string match *clk [get_property $pin lib_pin_name]]} {
        lappend clock_pins $pin
      } else {
        lappend data_pins $pin
      }
    }
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set launch [mean_clock_arrival [get_fanin -to $data_pins -startpoints_only -flat] $slow]
    set capture [mean_clock_arrival [get_fanout -from $outputs -endpoints_only -flat] $slow]
    set setup_in [worst_slack_of [find_timing_paths -scenes $slow -to $data_pins -path_delay max]]
    set setup_out [worst_slack_of [find_timing_paths -scenes $slow -from $macro -path_delay max]]
    set hold_in [worst_slack_of [find_timing_paths -scenes $fast -to $data_pins -path_delay min]]
    set buffers [hold_buffers_on $data_pins]
    foreach pin $clock_pins {
      set arrival [get_property $pin arrival_max_rise]
      puts $handle [format "%-44s %8.1f %8s %8s %8s %8s %8s %5d" [get_full_name $pin] $arrival $launch $capture \
        $setup_in $setup_out $hold_in $buffers]
    }
  }
  close $handle
}

proc mean_clock_arrival {pins scene} {
  set total 0.0
  set count 0
  # Ports and unclocked cells among the pins are passed over.
  foreach pin $pins {
    if {[catch {
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
      get_property [lindex $clock 0] arrival_max_rise
    } arrival] || [llength $clock] != 1} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { return "-" }
  format "%.1f" [expr {$total / $count}]
}

proc worst_slack_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "-" }
  format "%.1f" $worst
}

# Hold buffers in the buffer chains that drive the pins
proc hold_buffers_on {pins} {
  set count 0
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      if {[string match hold* [$inst getName]]} { incr count }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $count
}
