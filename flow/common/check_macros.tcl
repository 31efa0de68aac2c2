# Fails on a macro that is not placed, lies outside the core or off the grid, overlaps another, stands in an
# orientation that a FinFET kit forbids, or leaves a channel narrower than the router needs

source flow/common/platform.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set micron [$block getDbUnitsPerMicron]
set least_channel [expr {int(5.0 * $micron)}]
set core [$block getCoreArea]
set failures {}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "$name stands in [$inst getOrient], which turns its gates across the fins"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
}

# Overlaps and channels between macros that face each other
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend failures "[$first getName] overlaps [$second getName]"
    } elseif {($gap_y < 0 && $gap_x > 0 && $gap_x < $least_channel) || ($gap_x < 0 && $gap_y > 0 && $gap_y < $least_channel)} {
      lappend failures "[$first getName] and [$second getName] leave a channel under 5 um"
    }
  }
}

foreach failure $failures {
  utl::warn FLW 903 $failure
}
if {[llength $failures]} {
  exit 1
}
utl::info FLW 900 "[llength $macros] macros are legal."
