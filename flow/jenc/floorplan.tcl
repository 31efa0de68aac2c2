# Top level floorplan: lanes along the north edge, FIFO banks in the north-east corner, logic strip along the south

source flow/jenc/setup.tcl
source flow/common/scan.tcl

read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
set_dont_use $asap7_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros
# The lane's size is read from its LEF, so the floorplan follows the outline that the lane comes out at.
set lane_master [$db findMaster jenc_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set bank_master [$db findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
proc by_name {a b} {
  string compare [$a getName] [$b getName]
}
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    lappend lanes $inst
  } elseif {[$inst getMaster] eq $bank_master} {
    lappend banks $inst
  }
}
set lanes [lsort -command by_name $lanes]
set banks [lsort -command by_name $banks]
utl::info FLW 12 [format "Lane outline %.3f x %.3f um." $lane_width $lane_height]

# Cell area of the netlist
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cell_count
}

# Expected routed cell area
# The planned 15,000 instances at the netlist's mean cell size are the floor while synthesis has fewer. Scan adds
# up to 13% and the clock tree, hold buffers and repair up to 24% more.
set planned_instances 15000
set routed_area [expr {$cell_area / $cell_count * max($cell_count, $planned_instances) * 1.13 * 1.24}]

# Placement grid
# Lane pins lie on M5 tracks (0.048 um) and rows on 0.054 um sites, so lanes go on multiples of 0.432 um in x.
# FIFO bank pins lie on M4 tracks, 0.048 um in y. Rows are 0.27 um.
set step_x 0.432
set step_y 0.048
set row_height 0.27
set site_width 0.054
set margin_x [expr {3 * $step_x}]
set margin_y [expr {4 * $row_height}]

# Keep-out
# No row comes within 2 um of a lane or a bank, so that the lanes' edge cells and the banks' pins keep their
# escapes, and the rows beside a macro stay long enough for taps.
set keep_out 2.0

# Lane row
# Gaps of 4.32 um (at most 10) between lanes. Their pins face the strip, so the gaps carry no wires, hold no rows
# inside the keep-outs, and only keep the lane grids apart.
set lane_gap 4.32
set lane_x {}
set x $margin_x
foreach lane $lanes {
  lappend lane_x $x
  set x [expr {ceil(($x + $lane_width + $lane_gap) / $step_x) * $step_x}]
}

# North-east corner
# The two FIFO banks stand back to back. Bank 0 faces west (R0) into a 9.936 um channel beside lane 3, and bank 1
# faces east (MY) into a channel of the same width along the core's east edge, so every channel between macros
# stays under 10 um. The banks' write buffer, read prefetch and input hold buffers sit in the merger's corner
# below them, and the channels carry only the pins' wires. The banks' backs stand 4.32 um apart, which keeps the
# frozen outline and with it the bump array.
set pin_channel 9.936
set back_gap 4.32
set lane3_right [expr {[lindex $lane_x 3] + $lane_width}]
set bank0_x [expr {$lane3_right + $pin_channel}]
set bank1_x [expr {$bank0_x + $bank_width + $back_gap}]
set core_right [expr {$bank1_x + $bank_width + $pin_channel}]
set core_right [expr {$margin_x + ceil(($core_right - $margin_x) / $site_width) * $site_width}]

# Strip height
# The bump map sets it (specification, section Top outline and bumps). Bumps sit on a 50 um array with 16 um pads
# centred at 12, 62, 112, 162 and 212 um. Each lane needs a whole column of three VDD_ENC pads wholly over it,
# which puts the rows at 112, 162 and 212 um over the lanes: the lanes reach 220 um and start by 104 um. The row at
# 62 um carries VSS along the lanes' south edge and the row at 12 um VDD_AON and VSS over the strip. At 30% the
# cells alone would need routed_area / (core width x 0.30), and the buses crossing the strip some 19 um of M4 and
# M6, so the strip is at least 27 um; the bump rows ask for more (57.5 um). The height is then 2.7 um over a
# whole number of 5.4 um strap pitches, which puts the lanes' M8 straps on the tracks of the top grid's, VSS
# beside VSS: 11 pitches (62.1 um), and the lanes' south edge at 63.18 um crosses the pads of the 62 um row, which
# therefore take VSS, the one net on both sides.
set core_width [expr {$core_right - $margin_x}]
set bump_rows_top 220.0
set strip_height [expr {max($routed_area / ($core_width * 0.30), 27.0, $bump_rows_top - $margin_y - $lane_height)}]
set strip_height [expr {2.7 + ceil(($strip_height - 2.7) / 5.4 - 1e-9) * 5.4}]

set lane_y [expr {$margin_y + $strip_height}]
set core_top [expr {$lane_y + $lane_height}]
set bank_y [expr {floor(($core_top - $bank_height) / $step_y) * $step_y}]
utl::info FLW 10 [format "Top: %d cells, %.0f um2, expected routed %.0f um2; strip %.2f um over %.2f um of core." \
  $cell_count $cell_area $routed_area $strip_height $core_width]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_right $core_top] \
  -site asap7sc7p5t
source $asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Macro placement
foreach lane $lanes x $lane_x {
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
}
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank0_x $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank1_x $bank_y] -orientation MY -exact
foreach inst [concat $lanes $banks] {
  $inst setPlacementStatus FIRM
}

# Rows and taps
# Row pieces under 10 um (the channels once the keep-outs are cut) are dropped, since they would get no tap.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $keep_out -halo_width_y $keep_out -row_min_width 10

set middle [expr {($margin_x + $core_right) / 2}]

# Pins
# The chip's floorplan holds the pins where release 2.2 put them, so every signal pin takes its layer and shape
# from release 2.2's abstract, as runs/release_2_2_lef/jenc.txt lists it (written from that LEF by
# signoff/lef_compare.py). Up to release 2.2 the pin placer put them in their regions: the coefficient inputs on
# the west edge, the stream outputs on the east edge, and the register port, clocks, resets and test pins on the
# south edge.
set frozen_pins [dict create]
set handle [open runs/release_2_2_lef/jenc.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^pin (\S+) port 1 layer (\S+) rect (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
    dict set frozen_pins $name [list $layer $x1 $y1 $x2 $y2]
  }
}
close $handle
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {![dict exists $frozen_pins $name]} {
    utl::error FLW 16 "Port $name has no pin in release 2.2's abstract."
  }
  lassign [dict get $frozen_pins $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Lane root clock gates
# Each lane's root gate stands in the first free place of the row right under the keep-out, straight below the
# lane's clock pin, and is fixed there, so that the gated clock is one short wire and the whole lane tree lies
# behind the gate.
set gate_row_y [expr {$margin_y + floor(($lane_y - $keep_out - $margin_y) / $row_height - 1) * $row_height}]
set gate_row ""
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {abs($row_y - round($gate_row_y * $dbu)) < 2} {
    set gate_row $row
    break
  }
}
if {$gate_row eq ""} {
  utl::error FLW 13 "No row at y = $gate_row_y um for the lane root gates."
}
proc row_is_free {x0 x1 y0 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> k
  set gate [$block findInst u_lane_gate$k/u_icg]
  set pin_box [[$lane findITerm clk_enc] getBBox]
  set site [expr {round($site_width * $dbu)}]
  set x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2) / $site * $site}]
  set y [lindex [$gate_row getOrigin] 1]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  while {![row_is_free $x [expr {$x + $width}] $y [expr {$y + $height}]]} {
    incr x $site
  }
  $gate setOrient [$gate_row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  utl::info FLW 14 [format "%s at (%.3f, %.3f) um, under the clock pin at %.3f um." [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]]
}

# Scan flops
# The swap makes new instances, so it comes before the regions take their members.
swap_scan_flops

# Placement regions
# The placer keeps other cells out of a region as well as its own in. Synthesis names only registers, so a region
# also takes the unnamed gates in the fan-in of its members that feed nothing else, back to registers, ports and
# macros. A lane's region also takes every cell on a net of that lane's pins (its clamps
# and any forward buffer), leaving out wide nets such as test_mode.
array set taken {}

# A gate joins a region only if every load of its outputs is already in it. Logic shared with other units, such
# as the read address that goes to all four lanes, stays free to sit between them.
proc feeds_only {inst members_name} {
  upvar 1 $members_name members
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    if {[llength [[$pin getNet] getBTerms]]} { return 0 }
    foreach load [[$pin getNet] getITerms] {
      if {$load ne $pin && ![info exists members([[$load getInst] getName])]} { return 0 }
    }
  }
  return 1
}

proc make_region {name boxes insts} {
  global taken
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]

  array set mine {}
  foreach inst $insts {
    set taken([$inst getName]) 1
    set mine([$inst getName]) 1
  }
  set queue $insts
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    $group addInst $inst
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {![string match {_*} [$source getName]] || [info exists taken([$source getName])]} continue
      if {![feeds_only $source mine]} continue
      set taken([$source getName]) 1
      set mine([$source getName]) 1
      lappend queue $source
    }
  }
  utl::info FLW 11 "Region $name: [llength [$group getInsts]] cells."
}

proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Lane boundaries
# A boundary holds about 240 registers and as many clamps, some 130 um2 routed, so 12 rows (3.24 um) under each
# lane's keep-out hold it at about 22%. The power control's enable register of the lane's root gate joins it too:
# the root gate is clocked a lane's insertion delay before the top's registers, which leaves its enable no time
# to cross the strip.
set boundary_top [expr {$lane_y - $keep_out}]
set boundary_y [expr {$boundary_top - 12 * $row_height}]
foreach lane $lanes x $lane_x {
  regexp {(\d+)$} [$lane getName] -> k
  set members [insts_matching [list u_boundary$k\[./\]* u_lane_gate$k\[./\]*]]
  foreach inst [insts_matching {u_power_ctrl.lane_clk_en*}] {
    if {[regexp {lane_clk_en\\?\[(\d)} [$inst getName] -> bit] && $bit == $k} {
      lappend members $inst
    }
  }
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $lane && [lsearch -exact $members $inst] < 0 && ![[$inst getMaster] isBlock]} {
        lappend members $inst
      }
    }
  }
  make_region boundary$k [list [list $x $boundary_y [expr {$x + $lane_width}] $boundary_top]] $members
}

# Distributor, register port and power control, merger
# The distributor takes the west half of lane 0's width and the register port and power control 200 um in the
# middle, both below the boundaries. The merger takes the strip under the east half of lane 3 and under the
# north-east corner. The output FIFO's logic has no region: it sits in the corner between the banks it writes and
# reads and the DMA pins on the east edge, where a region would also keep out the free gates between the FIFO and
# the merger and push them 100 um away.

# Clamp enable
# The clamp enable register drives the clamps of all four lanes, and through lane 3's clamps the scan outputs of
# its chains within the cycle, so it stands halfway between lane 0's clock pin and lane 3's, under the boundaries.
set clamp_x [expr {([lindex $lane_x 0] + [lindex $lane_x 3] + $lane_width) / 2}]
make_region clamp_enable [list [list [expr {$clamp_x - 5}] [expr {$boundary_y - 5 * $row_height}] \
    [expr {$clamp_x + 5}] $boundary_y]] [insts_matching {u_power_ctrl.clamp_en*}]

# Read repeater
# The read data of all four lanes meet in the repeater register, one cycle from lane 0's boundary and one from
# the merger, so it stands in the middle of the strip, where lane 0's 300 um and the 350 um to the merger each fit
# in a cycle.
make_region read_repeater [list [list [expr {$clamp_x - 25}] $margin_y [expr {$clamp_x + 25}] $boundary_y]] \
  [insts_matching {u_read_repeater[./]*}]

# A region also takes the cells on its unit's port nets (input and output buffers, the output inverters), since the
# placer keeps every other cell out of it: left outside, those cells could sit nowhere near their pins, which lie on
# the region's edge.
proc port_cells {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$term getName]] || [$term getNet] eq "NULL"} continue
    foreach pin [[$term getNet] getITerms] {
      if {![[[$pin getInst] getMaster] isBlock]} {
        lappend found [$pin getInst]
      }
    }
  }
  return [lsort -unique $found]
}

make_region distributor [list [list $margin_x $margin_y [expr {$margin_x + $lane_width / 2}] $boundary_y]] \
  [lsort -unique [concat [insts_matching {u_distributor[./]* u_distributor_gate[./]*}] [port_cells s_axis_*]]]
make_region control [list [list [expr {$middle - 100}] $margin_y [expr {$middle + 100}] $boundary_y]] \
  [lmap inst [insts_matching {u_regs[./]* u_cfg_port[./]* u_power_ctrl[./]* u_enc_rst_sync[./]*}] {
    expr {[info exists taken([$inst getName])] ? [continue] : $inst}
  }]
make_region merger [list [list [expr {[lindex $lane_x 3] + $lane_width / 2}] $margin_y $core_right $boundary_y]] \
  [lmap inst [insts_matching {u_merger[./]* u_merger_gate[./]* u_merger_hold[./]*}] {
    expr {[string match u_merger.u_out_fifo* [$inst getName]] ? [continue] : $inst}
  }]

save_stage 2_1_floorplan
