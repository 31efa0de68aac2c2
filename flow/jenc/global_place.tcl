# Top level global placement: a first placement to order the top's scan chains, then the timing-driven one

source flow/jenc/setup.tcl
source flow/jenc/scan.tcl
open_stage 2_2_pdn
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan chains by location
# The top's own flops form chains 20 to 23; chains 0 to 19 pass through the lanes and their clamps.
global_placement -density 0.5
stitch_top_chains 20 4

# Pins again
# The first pin placement knew no cell places, and the top's chain ports no loads at all. Each pin now moves to
# the place on its edge nearest its cells, within the same edges and ranges as in the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out 2.0
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set lane_y [expr {[[[$block findInst u_lane0] getBBox] yMin] / double($dbu)}]
set bank_y [expr {[[[$block findInst u_merger.u_out_fifo.u_fifo_bank1/u_macro] getBBox] yMin] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2}]
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:$core_bottom-[expr {$lane_y - $keep_out}]
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$core_bottom-[expr {$bank_y - $keep_out}]
set_io_pin_constraint -pin_names [port_names {cfg_* clk_cfg enc_pwr_good clk_enc enc_rst_n}] \
  -region bottom:[expr {$middle - 100}]-[expr {$middle + 100}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# Timing-driven placement
# The top's cells fill only about a tenth of its own area, so a target density of 0.5 keeps each unit close to
# its pins and region without packing the strip under the buses.
global_placement -timing_driven -routability_driven -density 0.5 -skip_initial_place

# Spare clusters (flow/common/spares.tcl), FIXED before detailed placement, the clock tree and repair
# Clusters are seeded at the centre of each lane's boundary row, where the clamps stand, and of the distributor,
# the merger and the output FIFO's logic in the north-east corner. The top's logic is spread so thinly that the
# clock tree and repair put cells up to 30 um from any cell of the global placement, so the clusters reach every
# point of the rows, which takes some 85 of them at 19 um from their centres. The greedy cover depends on where
# the seeds fall: at 18.5 um it took 93 clusters in release 3.0 and 100 with release 3.1's seeds, 4.1% of the
# top's smaller logic. The full mix would take 6% of the top's cell area against 4%, so the clusters that no
# seed asked for are lighter: without the AND2, OR2 and XOR2, which the NAND2, NOR2 and INV pairs can build, and
# without the flop with asynchronous set and reset, which no register of the top uses.
source flow/common/spares.tcl
proc centre_of {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]
}
set seeds {}
foreach group {boundary0 boundary1 boundary2 boundary3 distributor merger} {
  lappend seeds [centre_of [[$block findGroup $group] getInsts]]
}
lappend seeds [centre_of [lmap inst [$block getInsts] {
  expr {[string match u_merger.u_out_fifo.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}
}]]
insert_spares jenc 19.0 $seeds {and2 or2 xor2 dffasr} rows

save_stage 3_1_global
