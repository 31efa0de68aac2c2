# Spare cells for metal-only changes, placed after global placement and FIXED before detailed placement
#
# A cluster holds a generic mix at the regular threshold and small drive, with a TIEHI and a TIELO of its own.
# Every input, clock and asynchronous pins included, is tied through the cluster's tie cells, never to a rail,
# so that a later change cuts a wire and not a cell; every output stays open. Names are fixed and readable:
# spare_<level>_c<NN>_<type><k>, and the tie nets spare_<level>_c<NN>_hi and _lo. The spares are FIXED, so that
# detailed placement, the clock tree and repair leave them in place, and never dont_touch, since a dont_touch
# flop stops the clock tree builder. The tie nets are dont_touch instead, because repair otherwise gives each
# input a tie cell of its own (several hundred in the lane). A spare flop is no clock sink and joins no scan chain.
#
# Cluster centres come from flow/common/spare_sites.py: the fewest, chosen greedily, that bring every logic cell
# of the global placement within spare_reach (Manhattan) of a centre, after the seeds that a level names.

# Type, master, tie of each input (hi or lo), output pin; one line a cell
set spare_mix {
  nand2  NAND2xp33_ASAP7_75t_R   {A hi B hi}                         Y
  nand2  NAND2xp33_ASAP7_75t_R   {A hi B hi}                         Y
  nor2   NOR2xp33_ASAP7_75t_R    {A lo B lo}                         Y
  nor2   NOR2xp33_ASAP7_75t_R    {A lo B lo}                         Y
  inv    INVx1_ASAP7_75t_R       {A lo}                              Y
  inv    INVx1_ASAP7_75t_R       {A lo}                              Y
  and2   AND2x2_ASAP7_75t_R      {A hi B hi}                         Y
  or2    OR2x2_ASAP7_75t_R       {A lo B lo}                         Y
  xor2   XOR2xp5_ASAP7_75t_R     {A lo B lo}                         Y
  aoi22  AOI22xp33_ASAP7_75t_R   {A1 hi A2 hi B1 hi B2 hi}           Y
  oai22  OAI22xp33_ASAP7_75t_R   {A1 lo A2 lo B1 lo B2 lo}           Y
  buf    BUFx2_ASAP7_75t_R       {A lo}                              Y
  dff    DFFHQNx1_ASAP7_75t_R    {CLK lo D lo}                       QN
  dffasr DFFASRHQNx1_ASAP7_75t_R {CLK lo D lo RESETN hi SETN hi}     QN
}

# Logic cells: placed core cells that are not taps, fill, decaps or spares. Cells that global placement left over
# a macro, a placement blockage or off the rows are passed by, since detailed placement moves them to a place not yet known.
proc spare_logic_cells {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend macros [$blockage getBBox]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} continue
    if {[string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [expr {$y - ($y % $height)}]
    set on_row 0
    if {[dict exists $rows $row_y]} {
      foreach segment [dict get $rows $row_y] {
        if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
          set on_row 1
          break
        }
      }
    }
    foreach macro $macros {
      if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
        set on_row 0
        break
      }
    }
    if {$on_row} {
      lappend cells $inst
    }
  }
  return $cells
}

# Occupied intervals of each row (by its bottom), from fixed objects: macros, taps, hard blockages and spares
proc spare_row_occupancy {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set occupied {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]] \
        || ([$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$master getType] ne "CORE_SPACER")} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$y0 - ($y0 % $height)}]} {$y < $y1} {incr y $height} {
      if {[dict exists $rows $y]} {
        dict lappend occupied $y [list $x0 $x1]
      }
    }
  }
  list $rows $occupied $height
}

# Nearest free place for a cell of the given width to (x, y) among the rows, or an empty list
proc spare_nearest_place {rows occupied_name height x y width} {
  upvar $occupied_name occupied
  set best {}
  set best_cost 0
  set row_y [expr {$y - ($y % $height)}]
  for {set step -3} {$step <= 3} {incr step} {
    set ry [expr {$row_y + $step * $height}]
    if {![dict exists $rows $ry]} continue
    set used [expr {[dict exists $occupied $ry] ? [dict get $occupied $ry] : {}}]
    foreach segment [dict get $rows $ry] {
      lassign $segment sx0 sx1 orient site
      # Candidate left edges: the site nearest x, and the edges of occupied intervals
      set candidates [list [expr {$sx0 + round(double($x - $width / 2 - $sx0) / $site) * $site}]]
      foreach interval $used {
        lappend candidates [lindex $interval 1] [expr {[lindex $interval 0] - $width}]
      }
      foreach cx $candidates {
        set cx [expr {$sx0 + int(ceil(double($cx - $sx0) / $site)) * $site}]
        if {$cx < $sx0 || $cx + $width > $sx1} continue
        set clear 1
        foreach interval $used {
          if {[lindex $interval 0] < $cx + $width && [lindex $interval 1] > $cx} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set cost [expr {abs($cx + $width / 2 - $x) + abs($ry - $row_y) * 2}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $cx $ry $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Spare clusters for a level: seeds is a list of {x y} in microns that must hold a cluster; reach in microns. The
# clusters that no seed asked for leave out the types in light (a lighter cluster). With cover "cells" the
# clusters reach the logic cells of the global placement and the pins; with "rows" they reach every point of the
# rows, for a level whose logic is spread so thinly that the clock tree and repair put cells where global
# placement left none. Writes $build/reports/spares.txt, a line a spare: name, type, master, x, y (um), ties.
proc insert_spares {level reach {seeds {}} {light {}} {cover cells}} {
  global build spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [spare_row_occupancy] rows occupied height

  # Points to reach
  set points [file join $build spare_points.txt]
  set channel [open $points w]
  if {$cover eq "rows"} {
    # Every micron along every second row, clear of fixed objects
    dict for {y segments} $rows {
      if {($y / $height) % 2 != 0} continue
      set used [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
      foreach segment $segments {
        lassign $segment sx0 sx1
        for {set x [expr {$sx0 + $dbu / 2}]} {$x < $sx1} {incr x $dbu} {
          set clear 1
          foreach interval $used {
            if {[lindex $interval 0] <= $x && [lindex $interval 1] > $x} {
              set clear 0
              break
            }
          }
          if {$clear} {
            puts $channel [format "cell %.3f %.3f" [expr {$x / double($dbu)}] [expr {($y + $height / 2.0) / $dbu}]]
          }
        }
      }
    }
  } else {
    foreach inst [spare_logic_cells] {
      set box [$inst getBBox]
      puts $channel [format "cell %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    # The port buffers and the hold buffers that later stages add stand beside the level's pins and the macros'
    # signal pins, where global placement may have put no cell, so those pins are brought within reach too,
    # where a row lies within reach of them.
    set core [$block getCoreArea]
    foreach term [$block getBTerms] {
      if {[$term getSigType] ne "SIGNAL"} continue
      set box [$term getBBox]
      set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
      set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
      puts $channel [format "pin %.3f %.3f" [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} continue
      foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} continue
        lassign [$pin getAvgXY] found px py
        if {$found} {
          puts $channel [format "pin %.3f %.3f" [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
        }
      }
    }
  }
  lassign [spare_row_occupancy] rows occupied height
  # Candidates every micron along every second row, clear of fixed objects by a micron
  set clearance $dbu
  dict for {y segments} $rows {
    if {($y / $height) % 2 != 0} continue
    set used [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach segment $segments {
      lassign $segment sx0 sx1
      for {set x [expr {$sx0 + $clearance}]} {$x < $sx1 - $clearance} {incr x $dbu} {
        set clear 1
        foreach interval $used {
          if {[lindex $interval 0] < $x + $clearance && [lindex $interval 1] > $x - $clearance} {
            set clear 0
            break
          }
        }
        if {$clear} {
          puts $channel [format "site %.3f %.3f" [expr {$x / double($dbu)}] [expr {($y + $height / 2.0) / $dbu}]]
        }
      }
    }
  }
  foreach seed $seeds {
    puts $channel [format "seed %.3f %.3f" {*}$seed]
  }
  close $channel
  set centres_file [file join $build spare_centres.txt]
  utl::info FLW 310 [exec python3 flow/common/spare_sites.py $points --reach $reach --out $centres_file]
  set channel [open $centres_file]
  set centres [split [string trim [read $channel]] "\n"]
  close $channel

  # Clusters, packed about each centre on the rows that fixed objects leave free
  file mkdir [file join $build reports]
  set report [open [file join $build reports spares.txt] w]
  puts $report "# Spare cells of $level: name type master x_um y_um ties (pin=net); written by flow/common/spares.tcl"
  set cluster 0
  set total_area 0.0
  foreach centre $centres {
    incr cluster
    set tag [format "spare_%s_c%02d" $level $cluster]
    set x [expr {round([lindex $centre 0] * $dbu)}]
    set y [expr {round([lindex $centre 1] * $dbu)}]
    set cells {}
    foreach {type master_name ties output} [list tiehi TIEHIx1_ASAP7_75t_R {} H tielo TIELOx1_ASAP7_75t_R {} L \
        {*}$spare_mix] {
      if {$cluster > [llength $seeds] && $type in $light} continue
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 311 "Spare master $master_name is not loaded."
      }
      set count [llength [lsearch -all -exact [lmap {t m s o} [list {*}$cells] { set t }] $type]]
      set name ${tag}_${type}_[expr {$count + 1}]
      set place [spare_nearest_place $rows occupied $height $x $y [$master getWidth]]
      if {$place eq ""} {
        utl::error FLW 312 "No free place for $name near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])."
      }
      lassign $place px py orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $px $py
      $inst setPlacementStatus FIRM
      dict lappend occupied $py [list $px [expr {$px + [$master getWidth]}]]
      lappend cells $type $inst $ties $output
      set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    # Tie nets, driven by the cluster's own tie cells
    set hi [odb::dbNet_create $block ${tag}_hi]
    set lo [odb::dbNet_create $block ${tag}_lo]
    [[$block findInst ${tag}_tiehi_1] findITerm H] connect $hi
    [[$block findInst ${tag}_tielo_1] findITerm L] connect $lo
    foreach {type inst ties output} $cells {
      set tied {}
      foreach {pin level_tie} $ties {
        [$inst findITerm $pin] connect [expr {$level_tie eq "hi" ? $hi : $lo}]
        lappend tied $pin=[expr {$level_tie eq "hi" ? [$hi getName] : [$lo getName]}]
      }
      lassign [$inst getLocation] px py
      puts $report [format "%s %s %s %.3f %.3f %s" [$inst getName] $type [[$inst getMaster] getName] \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {[llength $tied] ? [join $tied ,] : "-"}]]
    }
    $hi setDoNotTouch 1
    $lo setDoNotTouch 1
  }
  close $report
  global_connect
  utl::info FLW 313 [format "Spares: %d clusters, %d of them lighter, %.1f um2, centres within %.1f um of every\
    %s." $cluster [expr {[llength $light] ? $cluster - [llength $seeds] : 0}] $total_area $reach \
    [expr {$cover eq "rows" ? "point of the rows" : "logic cell and pin"}]]
}
