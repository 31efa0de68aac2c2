# Top hand-off views: one Liberty model for the corner named in VIEW_CORNER, and with the slow one the LEF abstract

set ::env(ASAP7_VTS) {L R SL}
source flow/common/libraries.tcl
set corner $::env(VIEW_CORNER)
set build $::env(BUILD_DIR)

# One corner a session
# With several corners loaded, every model would take the slow corner's clock to output. The lanes come in by
# their own model of the same corner.
define_corners $corner
foreach lib [concat [set asap7_${corner}_libs] $asap7_macro_libs [list $::env(LANE_LIB)]] {
  read_liberty -corner $corner $lib
}
read_db $build/6_final.odb
read_sdc constraints/jenc/views.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/6_final.signoff.spef

# Gates' inputs are timed one by one, as sign-off's timer does (tools/timer_reading.tcl)
source tools/timer_reading.tcl

set model_file $build/jenc_$corner.lib
write_timing_model -corner $corner -library_name jenc_$corner -cell_name jenc $model_file.written

# Asynchronous inputs
# The constraints bound the resets and the power-good flag by one period with the clock tree left out, which a
# Liberty arc cannot say: an arc against the clock pin holds the tree's insertion delay, some 410 ps of clk_enc
# at SS, and the chip would take it as slack. Their pins therefore come from a second model with ideal clocks,
# whose setup arcs hold only the wire and logic to the synchronizer and its setup time. Timed as ordinary
# clocked inputs, they read pessimistic by the insertion delay.
set asynchronous_pins [lmap port $::asynchronous_inputs { get_full_name $port }]
set clock_slews {}
foreach path [find_timing_paths -from $::asynchronous_inputs -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1] {
  set clock [get_name [get_property $path endpoint_clock]]
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter is_clock] {
    dict lappend clock_slews $clock [list [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
  }
}
unset_propagated_clock [all_clocks]

# An ideal clock reaches its registers without slew, and the synchronizers' setup time would read some 16 ps
# long, so each clock keeps the mean early slew of the routed tree at their clock pins, as setup is judged on
# the early clock.
dict for {clock slews} $clock_slews {
  foreach edge {rise fall} index {0 1} {
    set mean [expr {[tcl::mathop::+ {*}[lmap slew $slews { lindex $slew $index }]] / [llength $slews]}]
    set_clock_transition -$edge $mean [get_clocks $clock]
  }
}
write_timing_model -corner $corner -library_name jenc_$corner -cell_name jenc $build/jenc_$corner.ideal.lib

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Index of the brace that closes the Liberty group whose header starts at start
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "unclosed Liberty group at $start"
}

set model [read_text $model_file.written]
set ideal [read_text $build/jenc_$corner.ideal.lib]
set templates ""
foreach pin $asynchronous_pins {
  set header "    pin(\"$pin\") \{"
  set ideal_start [string first $header $ideal]
  set model_start [string first $header $model]
  if {$ideal_start < 0 || $model_start < 0} {
    error "pin $pin is missing from a model"
  }
  set group [string range $ideal $ideal_start [group_end $ideal $ideal_start]]
  foreach name [lsort -unique [regexp -all -inline {template_\d+} $group]] {
    if {[string first "(async_$name)" $templates] < 0} {
      set start [string first "lu_table_template($name) \{" $ideal]
      set definition [string range $ideal $start [group_end $ideal $start]]
      append templates "  [string map [list "($name)" "(async_$name)"] $definition]\n"
    }
  }
  regsub -all {\((template_\d+)\)} $group {(async_\1)} group
  set model [string replace $model $model_start [group_end $model $model_start] $group]
}
set last [string last "  lu_table_template(" $model]
set at [expr {[group_end $model $last] + 2}]
set handle [open $model_file w]
puts -nonewline $handle "[string range $model 0 $at-1]$templates[string range $model $at end]"
close $handle
file delete $model_file.written $build/jenc_$corner.ideal.lib

if {$corner ne "ss"} {
  exit
}

# Abstract
# The writer closes every layer in use and gives each supply its shapes on every layer, with their vias. The
# chip reaches the supplies on M9 only, so the supply pins keep their M9 shapes. M1 to M7 carry the signals and
# M8 the block's own straps, so those eight layers are closed over the whole die, and M9 stays open between
# the supply straps.
write_abstract_lef -bloat_occupied_layers $build/jenc.written.lef
set supplies {VDD_ENC VDD_AON VSS}
set closed {M1 M2 M3 M4 M5 M6 M7 M8}
set lines [split [read_text $build/jenc.written.lef] "\n"]
set kept {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^VIA (\S+)} $line -> via]} {
    set section "via $via"
  } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section [expr {$pin in $supplies ? "supply" : "pin"}]
  } elseif {[regexp {^  OBS} $line]} {
    set section obstruction
  }
  if {[string match "via *" $section]} {
    if {$line eq "END [lindex $section 1]"} {
      set section ""
    }
    continue
  }
  if {$line eq "" && [lindex $kept end] eq ""} {
    continue
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {($section eq "supply" && $layer ne "M9") || ($section eq "obstruction" && $layer ni $closed)} {
      continue
    }
  } elseif {[regexp {^\s+(RECT|POLYGON|VIA) } $line]} {
    if {($section eq "supply" && $layer ne "M9") || ($section eq "obstruction" && $layer ni $closed)} {
      continue
    }
    if {$section eq "supply" && [regexp {^\s+VIA } $line]} {
      continue
    }
  } elseif {[regexp {^\s+END} $line]} {
    set layer ""
  }
  lappend kept $line
}
set handle [open $build/jenc.lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file delete $build/jenc.written.lef
