# Top level floorplan: lanes along the north edge, FIFO banks in the north-east corner, logic strip along the south

source flow/jenc/setup.tcl

read_lef $asap7_tech_lef
foreach lef [concat $asap7_cell_lefs $asap7_macro_lefs [list $lane_lef]] {
  read_lef $lef
}
read_timing_views
read_verilog $netlist
link_design jenc
set_dont_use $asap7_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros
set lane_master [$db findMaster jenc_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set bank_master [$db findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    lappend lanes $inst
  } elseif {[$inst getMaster] eq $bank_master} {
    lappend banks $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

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
# up to 13% and the clock tree, hold buffers and repair up to 24% more. The first synthesis (9,710 cells, 1,685 um2)
# gives 2,600 um2 at 15,000 instances and about 3,650 um2 routed.
set routed_area [expr {$cell_area / $cell_count * max($cell_count, $planned_instances) * 1.13 * 1.24}]

# Placement grid
# Lane pins lie on M5 tracks (0.048 um) and rows on 0.054 um sites, so lanes go on multiples of 0.432 um in x.
# FIFO bank pins lie on M4 tracks, 0.048 um in y. Rows are 0.27 um, and the core is a whole number of sites wide.
set step_x 0.432
set step_y 0.048
set row_height 0.27
set margin_x [expr {3 * $step_x}]
set margin_y [expr {4 * $row_height}]

# Lane row
# 4 x 182.57 um lanes with gaps of 4.32 um (at most 10) come to 744 um. Their pins face the strip, so the gaps
# carry no wires and only keep the lane grids apart.
set lane_gap 4.32
set lane_x {}
set x $margin_x
foreach lane $lanes {
  lappend lane_x $x
  set x [expr {ceil(($x + $lane_width + $lane_gap) / $step_x) * $step_x}]
}

# North-east corner
# Bank 0 (pins east) stands beside lane 3 and bank 1 (pins west) on the east edge. The 20 um channel between their
# pin edges holds the FIFO's write buffer, read prefetch and about five hold buffers on each of 146 bank inputs,
# some 250 um2 at 30% over the 42 um of the banks. The merger fills the corner below them.
set bank_channel 19.872
set bank0_x $x
set site_width 0.054
set core_right [expr {$bank0_x + 2 * $bank_width + $bank_channel}]
set core_right [expr {$margin_x + ceil(($core_right - $margin_x) / $site_width) * $site_width}]
set bank1_x [expr {$core_right - $bank_width}]

# Strip height
# At 30% the cells alone would need routed_area / (core width x 0.30), about 15 um. The buses that cross between
# lane 1 and lane 2 (beats 68, table writes 74, read data of lanes 0 and 1 128, interval status 28, read requests
# 13: about 330 wires) take some 19 um of M4 and M6 at half use, and a 16 um bump pad must lie over the strip
# clear of the lanes, so the strip is at least 27 um. That leaves the top's cells at about 12% of its own area.
set core_width [expr {$core_right - $margin_x}]
set strip_height [expr {max($routed_area / ($core_width * 0.30), 27.0)}]
set strip_height [expr {ceil($strip_height / $row_height) * $row_height}]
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
set_routing_layers -signal $signal_layers

# Macro placement
foreach lane $lanes x $lane_x {
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
}
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank0_x $bank_y] -orientation MY -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank1_x $bank_y] -orientation R0 -exact
foreach inst [concat $lanes $banks] {
  $inst setPlacementStatus FIRM
}

# Rows and taps
# Row pieces under 10 um (the gaps between lanes, and lane 3 to bank 0) are dropped, since they would get no tap.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 10

# Pins
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set middle [expr {($margin_x + $core_right) / 2}]
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:$margin_y-[expr {$lane_y - 1}]
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$margin_y-[expr {$bank_y - 1}]
set_io_pin_constraint -pin_names [port_names {cfg_* clk_cfg enc_pwr_good clk_enc enc_rst_n}] \
  -region bottom:[expr {$middle - 100}]-[expr {$middle + 100}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# Placement regions
# The placer keeps other cells out of a region as well as its own in. Synthesis names only registers, so a region
# also takes the unnamed gates in the fan-in of its members, back to registers, ports and macros; a gate taken by
# an earlier region stays there. A lane's region also takes every cell on a net of that lane's pins (its clamps
# and any forward buffer), leaving out wide nets such as test_mode.
array set taken {}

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

  foreach inst $insts {
    set taken([$inst getName]) 1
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
      set taken([$source getName]) 1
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
# lane hold it at about 22%.
set boundary_height [expr {12 * $row_height}]
set boundary_y [expr {$lane_y - $boundary_height}]
foreach lane $lanes x $lane_x {
  regexp {(\d+)$} [$lane getName] -> k
  set members [insts_matching [list u_boundary$k.* u_lane_gate$k.*]]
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
  make_region boundary$k [list [list $x $boundary_y [expr {$x + $lane_width}] $lane_y]] $members
}

# Distributor, register port and power control, merger
# The distributor takes the west half of lane 0's width and the register port and power control 200 um in the
# middle, both below the boundaries. The merger takes the corner below the banks, the channel between them and
# the strip under the east half of lane 3.
set lane3_right [expr {[lindex $lane_x 3] + $lane_width}]
make_region distributor [list [list $margin_x $margin_y [expr {$margin_x + $lane_width / 2}] $boundary_y]] \
  [insts_matching {u_distributor.* u_distributor_gate.*}]
make_region control [list [list [expr {$middle - 100}] $margin_y [expr {$middle + 100}] $boundary_y]] \
  [insts_matching {u_regs.* u_cfg_port.* u_power_ctrl.* u_enc_rst_sync.*}]
make_region merger [list \
    [list [expr {[lindex $lane_x 3] + $lane_width / 2}] $margin_y $lane3_right $boundary_y] \
    [list $lane3_right $margin_y $core_right [expr {$bank_y - 1.08}]] \
    [list [expr {$bank0_x + $bank_width + 1.08}] [expr {$bank_y - 1.08}] [expr {$bank1_x - 1.08}] $core_top]] \
  [insts_matching {u_merger.* u_merger_gate.* u_merger_hold.*}]

save_stage floorplan
