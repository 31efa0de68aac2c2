# Fails on an unconstrained endpoint or an unclocked register in one mode

source flow/common/platform.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set report [file join [file dirname $::env(CHECK_DB)] reports [file rootname [file tail $::env(CHECK_SDC)]].check_setup.txt]
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock > $report

set channel [open $report]
set findings [read $channel]
close $channel
set failed 0
foreach line [split $findings "\n"] {
  if {[regexp {Warning: There (?:is|are) (\d+) (.*)\.} $line -> count what]} {
    utl::warn FLW 902 "$::env(CHECK_SDC): $count $what (see $report)"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
utl::info FLW 900 "$::env(CHECK_SDC): every endpoint is constrained and every register clocked."
