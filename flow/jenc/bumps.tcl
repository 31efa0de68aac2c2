# Bump feed points of the top for sign-off's static IR drop, written as a TOML include

source flow/jenc/setup.tcl
open_stage 2_2_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]

# Bump array
# Bumps sit on a 50 um grid with 16 um pads, in rows centred at 12, 62, 112, 162 and 212 um and columns from 20 um
# in. Columns from 20 um give lanes 0 and 3 two whole pad columns each and lanes 1 and 2 one, the most that lanes
# 85 um apart can hold. The floorplan puts the lanes' south edge at 63.18 um and their north edge at 224.64 um, so the rows at 112, 162
# and 212 um lie wholly over the lanes, the row at 62 um crosses their south edge and the row at 12 um lies over
# the strip.
set pitch 50.0
set pad 16.0
set first_x 20.0
set first_y 12.0
set die [$block getDieArea]

# Lane outlines
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jenc_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
}

set lane_boxes [lsort -real -index 0 $lane_boxes]

# M9 straps by net
foreach net_name {VDD_AON VDD_ENC VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($net_name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {$value / double($dbu)}
        }]
      }
    }
  }
}

# Nets of the bumps
# The map is drawn per net (specification, section Top outline and bumps). A lane with one whole pad column over it
# takes VDD_ENC on all three of its pads. A lane with two takes a checkerboard of VDD_ENC and VSS over its six, so
# that it keeps three of each. A pad across a lane's edge takes VSS, the one net on both sides: the column over the
# gap between lanes 1 and 2 and the whole row along the lanes' south edge. Pads over the strip keep a checkerboard
# of VDD_AON and VSS. In the north-east corner the pad over the FIFO banks and the one at the top of the strip
# take VDD_AON and the two between them VSS, since the banks and the merger's root gate there draw most of the
# corner's VDD_AON. A bump feeds every M9 strap of its net under its pad at 2 um steps, so that the pad's whole
# width counts.
foreach net_name {VDD_AON VDD_ENC VSS} {
  set points($net_name) {}
  set bumps($net_name) 0
}
set lane_count [llength $lane_boxes]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend bank_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
}
set lane_east [lindex [lindex $lane_boxes end] 2]

# Whole pad columns over each lane
for {set k 0} {$k < $lane_count} {incr k} {
  set lane_bumps($k,VDD_ENC) 0
  set lane_bumps($k,VSS) 0
  set whole($k) 0
  lassign [lindex $lane_boxes $k] lx0 ly0 lx1 ly1
  for {set column 0} {$first_x + $column * $pitch + $pad / 2 <= [$die xMax] / double($dbu)} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    if {$x - $pad / 2 >= $lx0 && $x + $pad / 2 <= $lx1} {
      incr whole($k)
    }
  }
}
set skipped 0
for {set row 0} {$first_y + $row * $pitch + $pad / 2 <= [$die yMax] / double($dbu)} {incr row} {
  for {set column 0} {$first_x + $column * $pitch + $pad / 2 <= [$die xMax] / double($dbu)} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set pad_box [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]]
    lassign $pad_box px0 py0 px1 py1
    set region top
    set over {}
    set k 0
    foreach lane $lane_boxes {
      lassign $lane lx0 ly0 lx1 ly1
      if {$px0 >= $lx0 && $px1 <= $lx1 && $py0 >= $ly0 && $py1 <= $ly1} {
        set region lane
        set over $k
      } elseif {$px0 < $lx1 && $px1 > $lx0 && $py0 < $ly1 && $py1 > $ly0} {
        set region edge
        lappend over $k
      }
      incr k
    }
    if {$region eq "lane"} {
      set net_name [expr {$whole($over) < 2 || ($row + $column) % 2 == 0 ? "VDD_ENC" : "VSS"}]
    } elseif {$region eq "edge"} {
      set net_name VSS
    } elseif {$px0 >= $lane_east && $row > 0} {
      set over_bank 0
      foreach bank $bank_boxes {
        lassign $bank bx0 by0 bx1 by1
        if {$px0 < $bx1 && $px1 > $bx0 && $py0 < $by1 && $py1 > $by0} { set over_bank 1 }
      }
      set net_name [expr {$over_bank || $row == 1 ? "VDD_AON" : "VSS"}]
    } else {
      set net_name [expr {($row + $column) % 2 == 0 ? "VDD_AON" : "VSS"}]
    }
    foreach k $over {
      incr lane_bumps($k,$net_name)
    }

    set fed 0
    foreach strap $straps($net_name) {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $px0 || $sx0 >= $px1 || $sy1 <= $py0 || $sy0 >= $py1} continue
      foreach offset {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $sy0 || $point_y > $sy1} continue
        lappend points($net_name) [format {["M9", %.3f, %.3f]} [expr {($sx0 + $sx1) / 2}] $point_y]
        incr fed
      }
    }
    if {$fed > 0} {
      incr bumps($net_name)
    } else {
      incr skipped
      utl::warn FLW 31 [format "No M9 strap of %s under the bump at (%.1f, %.1f) um; it is left out." $net_name $x $y]
    }
  }
}

# Include file for sign-off
set output signoff/jenc.bumps.toml
set file [open $output w]
puts $file "# Generated by flow/jenc/bumps.tcl from the top's power grid; do not edit."
puts $file "# Bumps at a 50 um pitch with 16 um pads; each point is a strap under a pad."
for {set k 0} {$k < $lane_count} {incr k} {
  puts $file "# lane $k: $lane_bumps($k,VDD_ENC) VDD_ENC bumps over it, $lane_bumps($k,VSS) VSS bumps over or across its edges"
}
puts $file {[power]}
foreach net_name {VDD_AON VDD_ENC VSS} {
  puts $file "# $net_name: $bumps($net_name) bumps"
  puts $file "sources.$net_name = \[\n  [join $points($net_name) ",\n  "]\n\]"
}
close $file
foreach net_name {VDD_AON VDD_ENC VSS} {
  utl::info FLW 30 "$net_name: $bumps($net_name) bumps, [llength $points($net_name)] feed points."
}
# Counts by lane: pads wholly over a lane, and for VSS also those across its edges
set short ""
for {set k 0} {$k < $lane_count} {incr k} {
  utl::info FLW 33 "Lane $k: $lane_bumps($k,VDD_ENC) VDD_ENC bumps over it, $lane_bumps($k,VSS) VSS bumps over or across its edges."
  if {$lane_bumps($k,VDD_ENC) < 3} {
    append short " lane $k"
  }
}
if {$short ne ""} {
  utl::error FLW 34 "Fewer than three VDD_ENC bumps over$short."
}
if {$skipped > 0} {
  utl::error FLW 32 "$skipped bumps have no strap of their net under them."
}
