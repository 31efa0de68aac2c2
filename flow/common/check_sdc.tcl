# Fails when a constraint names something that the design lacks

source flow/common/platform.tcl
read_db $::env(CHECK_DB)

# Every object query of the constraints is watched, and an empty answer without -quiet is a miss.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [watched_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)

foreach miss $unmatched {
  utl::warn FLW 901 "$::env(CHECK_SDC): matches nothing: $miss"
}
if {[llength $unmatched]} {
  exit 1
}
utl::info FLW 900 "$::env(CHECK_SDC): every query matches."
