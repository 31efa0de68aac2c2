# Top level clock tree: lanes behind their root gates, the FIFO banks on the register tree, then repair at both
# corners and legal places

source flow/jenc/setup.tcl
open_stage 3_3_placed
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The platform's clock wire value is an average of the low layers (51 ohm/um); the tree runs on M5 (19).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# FIFO bank clock gates
# Each bank's clock pin has a gate of its own in the bank's wrapper. The tree builder would put both gates on a
# tree of their own, clocked well apart from the registers that launch the banks' inputs, so the gates' clock
# pins leave the net for the build and each gate joins the nearest register leaf's feed afterwards.
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 44 "[$inst getName] is clocked from [$gate getName], not from a clock gate of its own."
  }
  [$pin getNet] setSigType CLOCK
  set clock_pin [$gate findITerm CLK]
  lappend bank_gates [list $pin $gate [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 40 "[llength $bank_gates] bank clock gates taken off the clock net."

# Tree
# Each lane's clock pin sits behind its root gate and counts with the insertion delay of the lane's Liberty view
# (its clock tree path), so the tree clocks the lane pins that much before the boundary registers. Skew is
# bounded so that the port registers stay within sign-off's 30 ps of the mean, and the slew aim at the slow corner
# keeps the typical corner under 60 ps at the clock pins.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40 -max_slew 50

# Bank clock gates onto the register tree
# Each gate joins the tree beside the nearest leaf below the clock net that it had, the merger's branch gate, so
# that it keeps that gate's clock too. A leaf counts if it reaches that net through buffers and inverters alone, and one that drives
# rising-edge register pins has the net's own sense, however many inverters lie above it.
proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc below {net root} {
  while {$net ne $root} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
foreach entry $bank_gates {
  lassign $entry pin gate root_name
  set root [$block findNet $root_name]
  lassign [pin_center $pin] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![below $net $root]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 42 "No register leaf below $root_name for [[$pin getInst] getName]."
  }

  # The gate stands beside its bank's clock pin, on the leaf buffer's input, which keeps the leaf's latency.
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] [expr {$y - $y % 270}]
  $gate setPlacementStatus PLACED
  utl::info FLW 41 [format "%s/%s gated by %s under %s, whose leaf buffer stands %.1f um away." \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$gate getName] [$parent getName] \
    [expr {$best_distance / 1000.0}]]
}

# Clamp enable clock
# The clamp enable register stands midway along the strip and launches through lane 3's clamps to its scan
# outputs, whose budget counts from the merger's gated registers. The tree clocks it some 75 ps after those, so
# it takes a buffer of its own three levels above its leaf, which meets setup through placement and routing but
# puts the register about 70 ps before the mean of the port registers. The functional ECO taps this buffer again
# within sign-off's port skew of 50 ps, once it has moved the register's driver (flow/jenc/clamp_enable.tcl).
set clamp_pin [[$block findInst {u_power_ctrl.clamp_en$_SDFF_PP1_}] findITerm CLK]
set parent [$clamp_pin getNet]
set leaf_master [[[$parent getFirstOutput] getInst] getMaster]
for {set level 0} {$level < 3} {incr level} {
  set driver [$parent getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
  set parent [[[$driver getInst] findITerm A] getNet]
}
set buffer [odb::dbInst_create $block $leaf_master clkbuf_clamp_enable]
set net [odb::dbNet_create $block clknet_clamp_enable]
$net setSigType CLOCK
[$buffer findITerm A] connect $parent
[$buffer findITerm Y] connect $net
$clamp_pin disconnect
$clamp_pin connect $net
lassign [pin_center $clamp_pin] x y
$buffer setLocation $x [expr {$y - $y % 270}]
$buffer setPlacementStatus PLACED
utl::info FLW 43 "Clamp enable clocked from [$parent getName], $level levels above its leaf."
global_connect

# Constraints after the tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts.skew.txt

# Repair at both corners
# Hold gets a margin, because flat timing across the lanes reads hold a few picoseconds worse than the views.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15

# Legal places, with room for a decap beside each clock cell (flow/common/decaps.tcl)
source flow/common/decaps.tcl
pad_clock_cells
detailed_placement
check_placement -verbose
save_stage 4_cts

# Reports
estimate_parasitics -placement
report_worst_slack -max > $build/reports/4_cts.slack.txt
report_worst_slack -min >> $build/reports/4_cts.slack.txt
report_tns -max >> $build/reports/4_cts.slack.txt
report_tns -min >> $build/reports/4_cts.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts.electrical.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/4_cts.setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $build/reports/4_cts.hold_$corner.txt
}
report_checks -path_delay max -group_path_count 30 -format end > $build/reports/4_cts.endpoints.txt
report_design_area > $build/reports/4_cts.area.txt
source flow/common/cell_mix.tcl
report_cell_mix $build/reports/4_cts.area.txt

# Lane clocks and the lane read path
# Each lane's clock pin against the boundary registers that face it, and the read request and return of lane 0,
# the longest hop of the top.
set lane_report $build/reports/4_cts.lanes.txt
report_clock_latency -scenes slow > $lane_report
foreach k {0 1 2 3} {
  report_arrival -scene slow [get_pins u_lane$k/clk_enc] >> $lane_report
  report_arrival -scene slow [get_pins u_boundary$k.pin_rd_req*/CLK] >> $lane_report
}
report_checks -scenes slow -from [get_pins u_merger.rd_addr*/CLK] -to [get_pins u_boundary0.pin_rd_*/D] \
  -path_delay max -fields {slew cap fanout} >> $lane_report
report_checks -scenes slow -from [get_pins u_boundary0.rd_data*/CLK] -to [get_pins u_read_repeater.out_data*/D] \
  -path_delay max -fields {slew cap fanout} >> $lane_report
report_checks -scenes slow -from [get_pins u_read_repeater.out_data*/CLK] -path_delay max -fields {slew cap fanout} \
  >> $lane_report
