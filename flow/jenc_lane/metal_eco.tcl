# Metal-only change on a copy of the routed lane: a spare NAND2 wired into a signal net, rerouted over the fill

set asap7_corners {ss ff}
set ::clock_tree_built 1
source flow/jenc_lane/setup.tcl

# Never the release layout
# The start is read and the result goes to BUILD_DIR, which must not be the lane's own build folder.
if {[file normalize $build] eq [file normalize build/jenc_lane]} {
  utl::error FLW 330 "BUILD_DIR is the release layout's folder; a metal change goes to a folder of its own."
}
set start [expr {[info exists ::env(METAL_ECO_START)] ? $::env(METAL_ECO_START) : "build/jenc_lane/final.odb"}]
set move_cell [expr {[info exists ::env(METAL_ECO_MOVE_CELL)] && $::env(METAL_ECO_MOVE_CELL)}]
file mkdir $build/reports

read_db $start
read_sdc $sdc
set_propagated_clock [all_clocks]
source $asap7/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 331 "Start: $start."

# Extracted timing
proc extract_and_read {spef} {
  global asap7
  extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc pin_slack {iterm kind} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slack [get_property $pin slack_$kind]
  expr {[string is double -strict $slack] ? [format %.2f $slack] : "INF"}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

extract_and_read $build/metal_eco.before.spef
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Cells as they stand
# Every instance with its master, place, orientation and status, fill and decaps included, to show at the end
# that the route moved and added nothing.
proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $snapshot
}
set cells_before [cell_snapshot]

# Free spare NAND2 gates
# Layouts made before the tie nets were dont_touch have a tie cell of its own on each spare input, which repair
# split off the cluster's tie net, so an input counts as tied when any TIEHI drives it.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE_TIEHIGH"} {
      return 1
    }
  }
  return 0
}

set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_jenc_lane_c\d+_nand2_\d+$} [$inst getName]]} continue
  set a_net [[$inst findITerm A] getNet]
  set b_net [[$inst findITerm B] getNet]
  if {[[$inst findITerm Y] getNet] ne "NULL" || $a_net eq "NULL" || $b_net eq "NULL"} continue
  if {[tie_driven $a_net] && [tie_driven $b_net]} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  utl::error FLW 332 "No spare NAND2 with both inputs tied and its output open."
}

# Candidate loads
# A plain logic net: one standard-cell driver, no port, no clock, scan or tie pin, and every load a logic input.
# Each load is paired with its nearest spare, and the pairs are tried nearest first.
proc plain_net {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    return 0
  }
  if {[string match spare_* [$net getName]]} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      return 0
    }
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {![$iterm isInputSignal]} {
      return 0
    }
  }
  expr {$drivers == 1 && [llength [$net getITerms]] >= 3}
}

set spare_places {}
foreach spare $spares {
  lappend spare_places [list $spare [centre [$spare findITerm A]]]
}
set pairs {}
foreach net [$block getNets] {
  if {![plain_net $net]} continue
  set points {}
  foreach iterm [$net getITerms] {
    lappend points $iterm [centre $iterm]
  }
  foreach {load place} $points {
    if {[$load isOutputSignal]} continue
    set nearest {}
    foreach entry $spare_places {
      set gap [distance [lindex $entry 1] $place]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap {*}$entry]
      }
    }
    lassign $nearest gap spare spare_place
    set rest [lmap {other other_place} $points { if {$other eq $load} continue; distance $spare_place $other_place }]
    lappend pairs [list [expr {$gap + [tcl::mathfunc::min {*}$rest]}] $spare $net $load]
  }
}
set pairs [lsort -integer -index 0 $pairs]
utl::info FLW 333 "[llength $spares] free spare NAND2 gates, [llength $pairs] pairs of a spare and a load."

# Spare and net
# The first pair, nearest first, whose net keeps 100 ps of setup and 30 ps of hold at every load on extracted
# wires, so that the extra gate delay on the moved load and the extra load on the net leave it met.
set setup_spare 100.0
set hold_spare 30.0
set choice {}
foreach pair $pairs {
  lassign $pair cost spare net load
  set fits 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set setup [pin_slack $iterm max]
    set hold [pin_slack $iterm min]
    if {$setup eq "INF" || $hold eq "INF" || $setup < $setup_spare || $hold < $hold_spare} {
      set fits 0
      break
    }
  }
  if {$fits} {
    set choice $pair
    break
  }
}
if {$choice eq ""} {
  utl::error FLW 334 "No net near a free spare NAND2 keeps $setup_spare ps of setup and $hold_spare ps of hold."
}
lassign $choice cost spare net load
set spare_a [$spare findITerm A]
set spare_b [$spare findITerm B]
set spare_y [$spare findITerm Y]
set tie_net [$spare_a getNet]
set load_name [pin_name $load]
set other_loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal] || $iterm eq $load} continue; set iterm }]
set slack_before [dict create]
foreach iterm [concat $load $other_loads] {
  dict set slack_before [pin_name $iterm] [list [pin_slack $iterm max] [pin_slack $iterm min]]
}
utl::info FLW 335 [format "Spare %s (A on %s, B on %s) into net %s, load %s moved to its Y; %.2f um apart." \
  [$spare getName] [$tie_net getName] [[$spare_b getNet] getName] [$net getName] $load_name \
  [expr {$cost / double($dbu)}]]

# Edit
global_route -start_incremental
set touched [list $net]

# Cut A off its tie
# The tie net loses its wire, since that wire ends on A. A tie net with other loads is routed again without the
# branch to A, and one with none is kept with its driver alone, so the tie cell stays in the netlist. The lane
# flow makes the clusters' tie nets dont_touch, which bars the cut, so that is lifted here and set again after
# the route.
set tie_dont_touch [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0
$spare_a disconnect
if {[$tie_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$tie_net getWire]
}
set tie_loads [lmap iterm [$tie_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
if {[llength $tie_loads]} {
  lappend touched $tie_net
  set tie_cut "rerouted to its other [llength $tie_loads] loads"
} else {
  set tie_cut "left with its driver alone, unrouted"
}

# Rewire
$spare_a connect $net
$load disconnect
set eco_net [odb::dbNet_create $block metal_eco_y]
$spare_y connect $eco_net
$load connect $eco_net
lappend touched $eco_net

# Moved cell, for the frozen check's failing case
# One logic cell near the spare moves right over the spacer cells beside it, and those spacers move left into the
# place it left, so the rows stay legal and only the cell and that fill differ from the start.
set moved {}
if {$move_cell} {
  set row_site [[lindex [$block getRows] 0] getSite]
  set site [$row_site getWidth]
  set row_height [$row_site getHeight]
  set spare_place [centre $spare_a]
  set by_place {}
  set nearby {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set by_place [$box xMin],[$box yMin] $inst
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[$master getHeight] != $row_height || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
    set plain 1
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL POWER GROUND} || $iterm eq $load
          || ($pin_net ne "NULL" && ([$pin_net getSigType] ni {SIGNAL POWER GROUND} || $pin_net in $touched))} {
        set plain 0
      }
    }
    if {$plain} {
      lappend nearby [list [distance $spare_place [$inst getLocation]] $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $nearby] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set run {}
    set edge [$box xMax]
    while {$edge - [$box xMax] < 3 * $site} {
      set next [expr {[dict exists $by_place $edge,[$box yMin]] ? [dict get $by_place $edge,[$box yMin]] : ""}]
      set spacer [expr {$next ne "" && [[$next getMaster] getType] eq "CORE_SPACER"}]
      if {!$spacer || [[$next getMaster] getHeight] != $row_height} {
        set run {}
        break
      }
      lappend run $next
      set edge [[$next getBBox] xMax]
    }
    if {![llength $run] || $edge - [$box xMax] > 8 * $site} continue
    set shift [expr {$edge - [$box xMax]}]
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach spacer $run {
      lassign [$spacer getLocation] x y
      set status [$spacer getPlacementStatus]
      $spacer setPlacementStatus PLACED
      $spacer setLocation [expr {$x - $width}] $y
      $spacer setPlacementStatus $status
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
    set moved [list $inst {*}$run]
    utl::info FLW 336 [format "Moved %s (%s) right by %d sites; %d spacers moved left into its place." \
      [$inst getName] [[$inst getMaster] getName] [expr {$shift / $site}] [llength $run]]
    break
  }
  if {![llength $moved]} {
    utl::error FLW 337 "No logic cell near the spare has spacers of 3 to 8 sites beside it."
  }
}

# Route the touched nets
# Their wires go and only they are routed anew. Antennas are cured with metal bridges alone, since a diode or
# repeater would be a new cell.
set touched [lsort -unique $touched]
foreach touched_net $touched {
  if {[$touched_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched_net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -bridge_antennas -verbose 1 \
  -output_drc $build/reports/metal_eco.drc.rpt
set antennas [check_antennas -report_file $build/reports/metal_eco.antenna.rpt]
$tie_net setDoNotTouch $tie_dont_touch

# Router violations, from the report it leaves
set channel [open $build/reports/metal_eco.drc.rpt]
set drc_text [read $channel]
close $channel
set violations [regexp -all -line {^violation type:} $drc_text]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  utl::error FLW 342 "The router's report is not empty, yet no violation in it was read."
}
foreach touched_net $touched {
  if {[$touched_net getWire] eq "NULL"} {
    utl::error FLW 338 "Net [$touched_net getName] has no wire after the route."
  }
}

# Cells unchanged and legal
check_placement
set changed {}
set cells_after [cell_snapshot]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend changed $name
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed $name
  }
}
set expected [lsort [lmap inst $moved { $inst getName }]]
if {[lsort $changed] ne $expected} {
  utl::error FLW 339 "Cells changed other than those moved on purpose: [lrange [lsort $changed] 0 19]."
}

# Results
# Written ahead of extraction, as the lane's own ECO does.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_and_read $build/final.spef
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]

set report [open $build/reports/metal_eco.txt w]
puts $report "start $start"
puts $report "spare [$spare getName] [[$spare getMaster] getName]"
puts $report "net [$net getName]"
puts $report "moved_load $load_name"
puts $report "tie_net_cut [$tie_net getName] $tie_cut"
puts $report "b_tie [[$spare_b getNet] getName]"
puts $report "rerouted [lsort [lmap touched_net $touched { $touched_net getName }]]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report [format "worst_setup_ps %.2f %.2f" [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}]]
puts $report [format "worst_hold_ps %.2f %.2f" [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
puts $report "# pin setup_before hold_before setup_after hold_after (ps)"
foreach iterm [concat $load $spare_a $other_loads] {
  set name [pin_name $iterm]
  set before [expr {[dict exists $slack_before $name] ? [dict get $slack_before $name] : {- -}}]
  puts $report "pin $name $before [pin_slack $iterm max] [pin_slack $iterm min]"
}
if {[llength $moved]} {
  puts $report "moved_cell [[lindex $moved 0] getName]"
  puts $report "moved_spacers [lmap inst [lrange $moved 1 end] { $inst getName }]"
}
close $report

utl::info FLW 340 [format "Router violations %d, antennas %d. Worst setup %.1f -> %.1f ps, hold %.1f -> %.1f ps." \
  $violations $antennas [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] [expr {$hold_before * 1e12}] \
  [expr {$hold_after * 1e12}]]
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 341 "The route left $violations violations and $antennas antenna violations ($build/reports)."
}
