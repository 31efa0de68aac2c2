# Fails on a macro that is not placed, lies outside the core or off the grid, overlaps another, stands in an
# orientation that a FinFET kit forbids, or leaves a channel narrower than the router needs to reach the pins that
# face it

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

# Edges of each macro that hold signal pins, each pin counted on the edge nearest to it
proc pin_edges {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$pin getBBox]
    set distances [list [list west [expr {[$pin_box xMin] - [$box xMin]}]] \
      [list east [expr {[$box xMax] - [$pin_box xMax]}]] [list south [expr {[$pin_box yMin] - [$box yMin]}]] \
      [list north [expr {[$box yMax] - [$pin_box yMax]}]]]
    lappend edges [lindex [lsort -integer -index 1 $distances] 0 0]
  }
  lsort -unique $edges
}
foreach inst $macros {
  set faces([$inst getName]) [pin_edges $inst]
}

# Overlaps and channels between macros that face each other
# A channel under 5 um is refused where a pin edge faces it, since the router must reach those pins there. Between
# two backs or pinless ends it carries nothing, and 0 um is abutment.
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend failures "[$first getName] overlaps [$second getName]"
    } elseif {$gap_y < 0 && $gap_x > 0 && $gap_x < $least_channel} {
      lassign [expr {[$a xMax] <= [$b xMin] ? [list $first $second] : [list $second $first]}] west_inst east_inst
      if {"east" in $faces([$west_inst getName]) || "west" in $faces([$east_inst getName])} {
        lappend failures "[$first getName] and [$second getName] leave a channel under 5 um that pins face"
      }
    } elseif {$gap_x < 0 && $gap_y > 0 && $gap_y < $least_channel} {
      lassign [expr {[$a yMax] <= [$b yMin] ? [list $first $second] : [list $second $first]}] south_inst north_inst
      if {"north" in $faces([$south_inst getName]) || "south" in $faces([$north_inst getName])} {
        lappend failures "[$first getName] and [$second getName] leave a channel under 5 um that pins face"
      }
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
