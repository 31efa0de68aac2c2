# Power readings of a sign-off run's final layout, for signoff/power_breakdown.py

set run $::env(BREAKDOWN_RUN)
set out [file normalize $::env(BREAKDOWN_OUT)]

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# Layout and views
# A timer whose database reader refuses sign-off's final.odb reads the DEF that sign-off wrote from the same block.
foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
if {[catch {read_db $run/layout/final.odb} message]} {
  puts "BREAKDOWN layout final.def, since read_db failed: [lindex [split $message \n] 0]"
  foreach lef $::env(BREAKDOWN_LEFS) { read_lef $lef }
  read_def $run/layout/final.def
} else {
  puts "BREAKDOWN layout final.odb"
}

set spef $::env(BREAKDOWN_SPEF)
if {[info commands sta::set_path_divider] ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  read_spef $spef
}

# Port loads and the workload's activity, as sign-off's power session reads them
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run/power
source ports.sdc
namespace eval ::so {}
# Without the timer's own setters, both are put on set_power_activity, whose density counts per ns here.
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
source $run/activity/activity.tcl
cd $out

# Cells, pins and ports
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { dict set blocks [string map {\\ {}} [$inst getName]] 1 }
}
set kinds {is_sequential is_clock_gate is_buffer is_inverter is_memory is_macro}
set cells [open cells.tsv w]
set pins [open pins.tsv w]
puts $cells [join [list instance cell {*}$kinds is_block internal_w switching_w leakage_w total_w] \t]
puts $pins [join {instance pin direction net is_clock} \t]
set registers {}
set macros {}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set flags {}
  if {[$inst liberty_cell] eq "NULL"} {
    set flags [lrepeat [llength $kinds] -]
    set power {0 0 0 0}
  } else {
    foreach kind $kinds { lappend flags [get_property $inst $kind] }
    set power [sta::instance_power $inst $scene]
  }
  puts $cells [join [list $name [get_property $inst ref_name] {*}$flags [dict exists $blocks $name] {*}$power] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    puts $pins [join [list $name [get_property $pin name] [get_property $pin direction] [plain [$pin net]] \
      [get_property $pin is_clock]] \t]
  }
  if {[$inst liberty_cell] eq "NULL"} continue
  if {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]} {
    lappend registers $inst
  } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    lappend macros $inst
  }
}
close $cells
close $pins

set ports [open ports.tsv w]
puts $ports [join {port direction net} \t]
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  puts $ports [join [list [plain $port] [get_property $port direction] [plain $net]] \t]
}
close $ports

# Clock pins alone
# Every other pin of each register and SRAM keeps its duty, so that state-dependent tables weigh the same.
# The duties are all read before the first change, because each change starts the activity anew.
set silenced {}
foreach inst [concat $registers $macros] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} continue
    lappend silenced $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $silenced {
  sta::set_power_pin_activity $pin 0 $duty
}
set quiet [open quiet.tsv w]
puts $quiet [join {instance internal_w switching_w leakage_w total_w} \t]
foreach inst [concat $registers $macros] {
  puts $quiet [join [list [plain $inst] {*}[sta::instance_power $inst $scene]] \t]
}
close $quiet

puts "BREAKDOWN registers [llength $registers] macros [llength $macros] silenced_pins [expr {[llength $silenced] / 2}]"
puts "BREAKDOWN done"
