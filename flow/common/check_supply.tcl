# Fails on a supply pin that is on no supply net, or a supply net that its own pins do not reach in one piece

source flow/common/platform.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "[$inst getName]/[[$pin getMTerm] getName] is on no $kind net"
    }
  }
}

# Before legal placement the cells stand off the rails, so only the grid and the macros are traced then.
set grid_only [expr {[info exists ::env(CHECK_GRID_ONLY)] && $::env(CHECK_GRID_ONLY)}]
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "$net is missing"
  } elseif {[catch {check_power_grid -net $net {*}[expr {$grid_only ? "-floorplanning" : ""}]} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  utl::warn FLW 904 $failure
}
if {[llength $failures]} {
  utl::warn FLW 905 "[llength $failures] supply faults."
  exit 1
}
utl::info FLW 900 "$supply_pins supply pins on their nets, and both supply nets whole."
