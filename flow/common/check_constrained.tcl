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

# Spare flops
# A spare flop's clock pin is tied low through its cluster's TIELO (flow/common/spares.tcl), so the timer sees an
# unclocked register pin. It is no clock sink and holds no state that the design reads, so such a pin is taken
# out of the count by name, and only if it is on its own cluster's tie net.
proc spare_flop_clock {pin_name} {
  if {![regexp {^(spare_[a-z_]+_c[0-9]+)_(dff|dffasr)_[0-9]+/CLK$} $pin_name -> cluster]} {
    return 0
  }
  set pin [[ord::get_db_block] findITerm $pin_name]
  expr {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq "${cluster}_lo"}
}

set failed 0
set spares 0
set kind ""
set listed {}
foreach line [split $findings "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.} $line -> count what]} {
    set kind $what
    dict set listed $kind $count
  } elseif {$kind eq "unclocked register/latch pins" && [spare_flop_clock [string trim $line]]} {
    dict incr listed $kind -1
    incr spares
  }
}
dict for {what count} $listed {
  if {$count > 0} {
    utl::warn FLW 902 "$::env(CHECK_SDC): $count $what (see $report)"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
utl::info FLW 900 "$::env(CHECK_SDC): every endpoint is constrained and every register clocked ($spares spare flop\
  clock pins on their clusters' tie cells left out)."
