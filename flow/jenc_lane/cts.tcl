# Lane clock tree from the clk_enc pin, then setup and hold repair at both corners

set asap7_corners {ss ff}
source flow/jenc_lane/setup.tcl
open_stage 3_3_placed
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM clocks
# The SRAM clock pins that have a gate of their own in the SRAM's wrapper (the input buffer and the coded
# banks) reach the tree through that gate, and the AC table's pin sits on the clock net itself. The tree builder
# would put the gates and the table on a tree of their own, clocked well apart from the registers that launch
# the SRAMs' inputs, so we take the gates' clock pins and the table's pin off the net for the build and hang each
# on the nearest register leaf's feed afterwards.
set sram_gates {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![string match *clk [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      if {[llength [[$pin getNet] getITerms]] != 2} {
        utl::error FLW 23 "[$gate getName] drives more than the clock pin of [$inst getName]."
      }
      [$pin getNet] setSigType CLOCK
      [$gate findITerm CLK] disconnect
      lappend sram_gates [list $gate $pin]
    } else {
      $pin disconnect
      lappend sram_clock_pins $pin
    }
  }
}
utl::info FLW 20 "[llength $sram_gates] SRAM clock gates and [llength $sram_clock_pins] SRAM clock pins taken off the clock net."

# Tree
# Skew is bounded, so that the port registers stay within the 30 ps of the mean that sign-off allows. The slew
# aim is at the slow corner, and the typical corner's limit of 60 ps binds: an aim of 45 or 50 ps left clock
# gates' pins at 59 to 62 ps typical on extracted wires, and 40 ps leaves them at 46.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40 -max_slew 40

# SRAM clock gates onto the register tree
# Each gate moves beside its SRAM clock pin and takes its clock from the net that feeds the nearest register
# leaf, so that the gate stands where a leaf buffer would and the SRAM is clocked about with the registers around
# it. Only leaves that reach clk_enc through buffers alone count, never one behind a clock gate.
proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}
proc ungated {net root} {
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set root [[$block findBTerm clk_enc] getNet]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]] && ![string match {DFF*} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  if {$net eq $root || ![ungated $net $root]} continue
  set driver [driver_of $net]
  dict set leaves [$net getName] [list [[$driver findITerm A] getNet] [pin_center [$driver findITerm Y]]]
}

proc nearest_feed {x y} {
  global leaves
  set best ""
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign $leaf feed location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  return $best
}

set micron [$block getDbUnitsPerMicron]
set sram_offset 3.0
foreach entry $sram_gates {
  lassign $entry gate pin
  lassign [pin_center $pin] x y
  set feed [nearest_feed $x $y]
  [$gate findITerm CLK] connect $feed
  set box [[$pin getInst] getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set width [[$gate getMaster] getWidth]
  set gate_x [expr {$side < 0 ? $x - int($sram_offset * $micron) - $width : $x + int($sram_offset * $micron)}]
  $gate setLocation $gate_x [expr {$y - $y % 270}]
  $gate setPlacementStatus PLACED
  utl::info FLW 21 [format "%s/%s gated by %s, clocked from %s." [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$gate getName] [$feed getName]]
}

# The AC table's pin gets a buffer of its own beside it instead. Hung on a leaf itself, its 25 fF slowed that
# leaf's edges past the clock slew limit.
foreach pin $sram_clock_pins {
  lassign [pin_center $pin] x y
  set feed [nearest_feed $x $y]
  $pin connect $feed
  set name [[$pin getInst] getName]
  set box [[$pin getInst] getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set location [list [expr {$x / double($micron) + $side * $sram_offset}] [expr {$y / double($micron)}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name/[[$pin getMTerm] getName]] \
    -location $location -buffer_name sram_clock_buffer -net_name sram_clock
  utl::info FLW 21 [format "%s/%s clocked from %s through a buffer of its own." $name \
    [[$pin getMTerm] getName] [$feed getName]]
}
global_connect

# Clock buffers off the row ends beside the SRAMs
# The rows beside an SRAM end at its halo, where the VSS rails run farthest to a strap, and a BUFx12 leaf at such
# an end read 0.64% of static drop against the lane's 0.6%. Each tree buffer within 2 um of such an end moves
# 2 um in; legalization follows after the repair.
set core [$block getCoreArea]
set end_keep [expr {2 * $micron}]
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] != [$box yMin] || [$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
    set x [$box xMin]
    if {[$row_box xMin] > [$core xMin] && $x < [$row_box xMin] + $end_keep} {
      set x [expr {[$row_box xMin] + $end_keep}]
    } elseif {[$row_box xMax] < [$core xMax] && [$box xMax] > [$row_box xMax] - $end_keep} {
      set x [expr {[$row_box xMax] - $end_keep - ([$box xMax] - [$box xMin])}]
    }
    if {$x != [$box xMin]} {
      $inst setLocation $x [$box yMin]
      incr moved_buffers
    }
    break
  }
}
utl::info FLW 22 "$moved_buffers clock buffers moved 2 um in from row ends beside the SRAMs."

# Constraints after the tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew > $build/reports/4_cts.skew.txt
file delete $build/reports/4_cts.sram_latency.txt
foreach pin [concat [lmap entry $sram_gates { lindex $entry 1 }] $sram_clock_pins] {
  report_arrival -scene ss [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] >> $build/reports/4_cts.sram_latency.txt
}

# Repair at both corners
# Hold is repaired with a small margin, because the top reads this block from views and flat timing found
# hold inside a block a few picoseconds worse than alone.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# Legal places, with room for a decap beside each clock cell (flow/common/decaps.tcl)
source flow/common/decaps.tcl
pad_clock_cells
detailed_placement
check_placement
save_stage 4_cts

# Reports
estimate_parasitics -placement
report_worst_slack -max > $build/reports/4_cts.slack.txt
report_worst_slack -min >> $build/reports/4_cts.slack.txt
report_tns -max >> $build/reports/4_cts.slack.txt
report_tns -min >> $build/reports/4_cts.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts.electrical.txt
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/4_cts.setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/4_cts.hold_$corner.txt
}
report_design_area > $build/reports/4_cts.area.txt
source flow/common/cell_mix.tcl
report_cell_mix $build/reports/4_cts.area.txt
