# Quick static drop of the top's grid from its bump map, to judge a grid before routing
#
# The lanes draw the lane sign-off's 28.3 mW each and the FIFO banks 2 mW each; the top's own cells take the
# default activity. The figures compare grids and bump maps on one database each and do not predict sign-off,
# which reads the routed layout with the workload's activity.

source flow/jenc/setup.tcl
set database [expr {[info exists ::env(QUICK_IR_DB)] ? $::env(QUICK_IR_DB) : "$build/3_3_placed.odb"}]
set bumps [expr {[info exists ::env(QUICK_IR_BUMPS)] ? $::env(QUICK_IR_BUMPS) : "signoff/jenc.bumps.toml"}]
set out [expr {[info exists ::env(QUICK_IR_OUT)] ? $::env(QUICK_IR_OUT) : "$build/quick_ir"}]
file mkdir $out

read_physical_views
read_timing_views
read_db $database
read_sdc $sdc
source $asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bump points by net
set supply 0.7
set sources [dict create]
set net_name ""
set file [open $bumps]
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} continue
  if {$net_name ne "" && [regexp {\["M9",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> x y]} {
    dict lappend sources $net_name [list $x $y]
  }
}
close $file
foreach net_name {VDD_AON VDD_ENC VSS} {
  if {![dict exists $sources $net_name]} {
    utl::error FLW 95 "No bump of $net_name in $bumps."
  }
  set volts [expr {$net_name eq "VSS" ? 0.0 : $supply}]
  set vsrc [open $out/$net_name.vsrc w]
  foreach point [dict get $sources $net_name] {
    puts $vsrc "[lindex $point 0], [lindex $point 1], 6.0, $volts"
  }
  close $vsrc
}

# Loads
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    jenc_lane { set_pdnsim_inst_power -inst [$inst getName] -power 0.0283 }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
  }
}

# Drop by net
set report [open $out/quick_ir.txt w]
foreach net_name {VDD_AON VDD_ENC VSS} {
  set volts [expr {$net_name eq "VSS" ? 0.0 : $supply}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv
  set worst 0.0
  set csv [open $out/$net_name.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} {
      utl::error FLW 96 "Line not understood in $out/$net_name.voltage.csv: $line"
    }
    set drop [expr {abs($value - $volts)}]
    if {$drop > $worst} { set worst $drop }
  }
  close $csv
  puts $report [format "%-8s %6.3f%% (%.2f mV worst of %d bumps' points)" $net_name \
    [expr {100.0 * $worst / $supply}] [expr {1000.0 * $worst}] [llength [dict get $sources $net_name]]]
}
close $report
puts [exec cat $out/quick_ir.txt]
