# Decap cells in the rows, placed before detailed routing and kept LOCKED through the stages after it
#
# The kit's DECAP cells are CLASS CORE SPACER, like its fillers, and carry only the rails and some M1 inside
# them. Placed after detailed routing they can break spacing to the wires, so they go in before it. They are
# LOCKED, since remove_fillers takes every spacer cell that is not, and a later stage frees only the decaps in
# the area that its new cells need (free_decaps_near). No stage places decaps after its last route: the refills
# place plain fillers only.
#
# Gaps are filled in three passes, and each decap's name tells its pass: decap_clk_N in gaps that touch a clock
# buffer or clock gate (within decap_clock_reach of it), decap_sram_N in gaps within decap_sram_reach of an
# SRAM's edge, where its supply pins meet the rows (which keep 2 um from an SRAM), and decap_row_N in every other
# gap that takes one. Plain fillers fill what is left (gaps of one to three sites).

# Decap sizes, largest first; each is taken in the flavor of the gap's neighbour
set decap_sizes {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set decap_clock_reach 1.0
set decap_sram_reach 3.0

proc decap_is_decap {inst} {
  string match DECAP* [[$inst getMaster] getName]
}

# Clock buffers and clock gates: instances with an output on a clock net, and every integrated clock gate
proc decap_clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match ICG* [$master getName]]} {
      lappend cells $inst
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Free intervals of every row, as {y x0 x1 orient site_width flavor}, in database units. The flavor (R, L or SL)
# is the threshold of the cell to the gap's left, or to its right at a row's start, since the implant layers of a
# gap's fill must continue its neighbour's.
proc decap_flavor {master} {
  expr {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor] ? $flavor : ""}
}

proc decap_row_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
      [[$row getSite] getHeight]]
  }
  set height [lindex [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0] 4]
  # Occupied intervals by row bottom, each with its cell's flavor
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set flavor [decap_flavor [$inst getMaster]]
    for {set y [expr {[$box yMin] - ([$box yMin] % $height)}]} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $rows $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax] $flavor]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] % $height)}]} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $rows $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax] ""]
      }
    }
  }
  set gaps {}
  dict for {y segments} $rows {
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach segment $segments {
      lassign $segment x0 x1 orient site
      set cursor $x0
      set left ""
      set open ""
      foreach interval $used {
        lassign $interval a b flavor
        if {$a >= $x1} break
        if {$b <= $cursor} continue
        if {$a > $cursor} {
          lappend gaps [list $y $cursor [expr {min($a, $x1)}] $orient $site [expr {$left ne "" ? $left : $flavor}]]
        }
        set cursor [expr {max($cursor, $b)}]
        set left $flavor
      }
      if {$cursor < $x1} {
        lappend gaps [list $y $cursor $x1 $orient $site $left]
      }
    }
  }
  return $gaps
}

# Whether a gap lies within reach (database units) of one of the boxes {xMin yMin xMax yMax} in its row
proc decap_gap_near {gap boxes reach} {
  lassign $gap y x0 x1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y || $by0 > $y} continue
    if {$x0 <= $bx1 + $reach && $x1 >= $bx0 - $reach} {
      return 1
    }
  }
  return 0
}

# Whether a gap lies within reach of an SRAM's edge, in its row or the rows beside it
proc decap_gap_near_sram {gap boxes reach} {
  lassign $gap y x0 x1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$y > $by1 + $reach || $y < $by0 - $reach} continue
    if {$x0 <= $bx1 + $reach && $x1 >= $bx0 - $reach} {
      return 1
    }
  }
  return 0
}

# Decaps packed into one gap, the largest that fits first; returns the number placed
proc decap_fill_gap {gap kind} {
  global decap_sizes decap_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $gap y x0 x1 orient site flavor
  set placed 0
  set cursor $x0
  if {$flavor eq "" || [$db findMaster DECAPx1_ASAP7_75t_$flavor] eq "NULL"} {
    return 0
  }
  foreach size $decap_sizes {
    set master [$db findMaster ${size}_ASAP7_75t_$flavor]
    set width [$master getWidth]
    while {$cursor + $width <= $x1} {
      incr decap_count
      set inst [odb::dbInst_create $block $master decap_${kind}_$decap_count]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus LOCKED
      set cursor [expr {$cursor + $width}]
      incr placed
    }
  }
  return $placed
}

# Every gap that takes a decap gets decaps, the clock cells' and the SRAMs' gaps first
proc insert_decaps {} {
  global decap_clock_reach decap_sram_reach decap_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set decap_count 0
  set clock_boxes {}
  foreach inst [decap_clock_cells] {
    set box [$inst getBBox]
    lappend clock_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match fake* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set counts {clk 0 sram 0 row 0}
  set left {}
  foreach gap [decap_row_gaps] {
    if {[decap_gap_near $gap $clock_boxes [expr {round($decap_clock_reach * $dbu)}]]} {
      dict incr counts clk [decap_fill_gap $gap clk]
    } else {
      lappend left $gap
    }
  }
  set rest {}
  foreach gap $left {
    if {[decap_gap_near_sram $gap $sram_boxes [expr {round($decap_sram_reach * $dbu)}]]} {
      dict incr counts sram [decap_fill_gap $gap sram]
    } else {
      lappend rest $gap
    }
  }
  foreach gap $rest {
    dict incr counts row [decap_fill_gap $gap row]
  }
  utl::info FLW 300 [format "Decaps: %d beside %d clock cells, %d beside SRAMs, %d in other gaps; %s." \
    [dict get $counts clk] [llength $clock_boxes] [dict get $counts sram] [dict get $counts row] [decap_summary]]
}

# Count and area of the decaps in the design, for the stage reports
proc decap_summary {} {
  set count 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![decap_is_decap $inst]} continue
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  format "%d decaps, %.1f um2" $count $area
}

# Free the decaps that lie in the area that the given cells need: each cell's box, widened by margin (um) on
# both sides and by one row above and below. Returns the number of decaps taken out.
proc free_decaps_near {insts margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set boxes {}
  foreach inst $insts {
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set row [[$inst getMaster] getHeight]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row}] [expr {[$box xMax] + $reach}] \
      [expr {[$box yMax] + $row}]]
  }
  set freed 0
  if {[llength $boxes] == 0} {
    return 0
  }
  foreach decap [$block getInsts] {
    if {![decap_is_decap $decap]} continue
    set box [$decap getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $decap
        incr freed
        break
      }
    }
  }
  return $freed
}

# Instances by name with their master and place, to find what an edit added, resized or moved
proc decap_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# Cells that are new, resized or moved since a snapshot
proc decap_changed_since {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $snapshot [$inst getName]] || [dict get $snapshot [$inst getName]] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Cells that moved since a snapshot, and the farthest move in microns, for the stage logs
proc decap_report_moves {snapshot what} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set added 0
  set farthest 0.0
  set name ""
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    if {![dict exists $snapshot [$inst getName]]} {
      incr added
      continue
    }
    lassign [dict get $snapshot [$inst getName]] master x y
    lassign [$inst getLocation] nx ny
    if {$nx == $x && $ny == $y} continue
    incr moved
    set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
    if {$distance > $farthest} {
      set farthest $distance
      set name [$inst getName]
    }
  }
  utl::info FLW 303 [format "%s: %d cells added, %d moved, the farthest %.1f um (%s); %s." $what $added $moved \
    $farthest $name [decap_summary]]
}

# Room for a decap beside every clock buffer and clock gate: four free sites (one DECAPx1) kept on the right of
# each, set ahead of every detailed placement from the clock tree on. Without it, a third of the lane's clock
# cells stood between two logic cells and no gap beside them took a decap.
proc pad_clock_cells {} {
  set cells [lmap inst [decap_clock_cells] { sta::find_instance [$inst getName] }]
  set_placement_padding -instances $cells -right 4
  utl::info FLW 304 "Four free sites kept on the right of [llength $cells] clock buffers and clock gates."
}
