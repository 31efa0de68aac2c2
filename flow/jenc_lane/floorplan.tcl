# Lane floorplan: outline, SRAMs, rows and taps, pins on the south edge, scan flops

source flow/jenc_lane/setup.tcl
source flow/common/scan.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
source $asap7/setRC.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Outline
# The lane stands upright: twice as tall as it is wide, with every pin on the 80 um south edge. The core is sized
# from the routed content for 53%. The routed lane of release 1.0 held 2,957 um2 of cells and taps and 3,792 um2 of
# SRAMs (6,749 um2), which needs a core of 12,734 um2 at 53%. The die stays exactly 2:1 with a two-row (0.54 um)
# inset on every side, so that rows, sites and the M2 tracks keep in step with the die: die height = 2 x die
# width gives rows x 0.27 = sites x 0.108 + 1.08, so sites come in steps of 5 and rows of 2. The step nearest
# 53% is 1,475 sites by 594 rows, a core of 79.65 x 160.38 um (12,774 um2, 52.8% at release 1.0's content), and a
# die of 80.73 x 161.46 um. The 84 um coded banks stand upright in the north half with 76 um below them.
set routed_content 6749.0
set target 0.53
set margin 0.54
set best ""
for {set sites 1400} {$sites <= 1600} {incr sites 5} {
  set rows [expr {round(0.4 * $sites + 4)}]
  set utilization [expr {$routed_content / ($sites * $site_width * $rows * $row_height)}]
  if {$best eq "" || abs($utilization - $target) < abs([lindex $best 2] - $target)} {
    set best [list $sites $rows $utilization]
  }
}
lassign $best sites rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {abs($die_height - 2 * $die_width) > 1e-6} {
  utl::error FLW 13 [format "Die %.3f x %.3f um is not 2:1." $die_width $die_height]
}

set synthesized_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set synthesized_area [expr {$synthesized_area + $area}]
  }
}
utl::info FLW 10 [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um (%d rows, %d sites); synthesized cells %.0f um2, SRAMs %.0f um2; utilization %.1f%% at release 1.0's routed content of %.0f um2." \
  $die_width $die_height $core_width $core_height $rows $sites $synthesized_area $macro_area \
  [expr {100.0 * $routed_content / ($core_width * $core_height)}] $routed_content]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $asap7/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# SRAMs
# The macros stand in one column, by the data flow. The two coded banks stand back to back in the north half,
# flush with the north edge: bank 0 (R0) faces west into the packer's column and bank 1 (MY) east into the read
# port's. Below them, 1.92 um apart, stand the input buffer (R0) under bank 0, facing west into the scanner beside
# the coefficient pins, and the AC table (MY) under bank 1, facing east into the coder; their backs stand 1.08 um
# apart. Every channel between two macros is then under 10 um, and each pin edge faces a logic column. The packer's
# column is 24.3 um wide, the read port's and coder's 21.91 um. Every SRAM sits on the site grid in x and on the M4
# track grid in y, so that its pins lie on tracks.
proc sram_of {master_name} {
  set found [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    $inst getName
  }]]
  if {![llength $found]} { utl::error FLW 11 "No instance of $master_name." }
  return $found
}
proc on_sites {x} {
  global site_width margin
  expr {$margin + round(($x - $margin) / $site_width) * $site_width}
}
proc on_m4_tracks {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}
set input_buffer [sram_of fakeregfile_128x64]
set ac_table [sram_of fakeram_256x64]
lassign [sram_of fakeram_256x128] bank0 bank1

set bank_width 16.72
set bank_height 84.0
set table_width 16.72
set table_height 42.0
set buffer_width 8.36
set buffer_height 33.6
set packer_column 24.3
set under_gap 1.92
set back_gap 1.08

set bank0_left [on_sites [expr {$core_left + $packer_column}]]
set bank1_left [expr {$bank0_left + $bank_width}]
set bank_bottom [on_m4_tracks [expr {$core_top - $bank_height}]]
set under_top [on_m4_tracks [expr {$bank_bottom - $under_gap}]]
set table_left [expr {$bank1_left + $bank_width - $table_width}]
set buffer_left [on_sites [expr {$table_left - $back_gap - $buffer_width}]]
place_macro -macro_name $bank0 -orientation R0 -exact -location [list $bank0_left $bank_bottom]
place_macro -macro_name $bank1 -orientation MY -exact -location [list $bank1_left $bank_bottom]
place_macro -macro_name $ac_table -orientation MY -exact \
  -location [list $table_left [on_m4_tracks [expr {$under_top - $table_height}]]]
place_macro -macro_name $input_buffer -orientation R0 -exact \
  -location [list $buffer_left [on_m4_tracks [expr {$under_top - $buffer_height}]]]
foreach name [list $input_buffer $ac_table $bank0 $bank1] {
  [$block findInst $name] setPlacementStatus FIRM
}
set bank1_right [expr {$bank1_left + $bank_width}]
utl::info FLW 14 [format "Columns: packer %.2f um, read port and coder %.2f um; banks from y = %.3f um." \
  [expr {$bank0_left - $core_left}] [expr {$core_right - $bank1_right}] $bank_bottom]

# Input buffer pin strip
# The register file's LEF leaves a 0.1 um strip of M4 along its pin edge free of its obstruction, and the router
# then drops M5 vias onto the pins there, too close to the ends of the macro's supply bars and to each other. An
# M5 obstruction over the strip makes it reach those pins along M4 from outside the macro. In R0 the pin edge is
# the west one.
set box [[$block findInst $input_buffer] getBBox]
set strip [expr {round(0.1 * $micron)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]

# Rows and taps
# Rows keep 2 um from every SRAM, which leaves the halo on the pin sides, since the banks' other sides touch each
# other and the core edges. Taps every 25 um keep each cell within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Pins
# Every pin is on the south edge on M5, the vertical layer, so that each meets the edge end on. 249 pins at
# 0.288 um (six M5 tracks) take 71.7 um of the 80.46 um edge. From west to east: the coefficient port, below the
# scanner and the input buffer's pins; the clock with reset and test pins; the table port, below the AC table; and
# the read port and interval status at the east end, below the read port's column. Groups stand 1 um apart.
set pin_pitch 0.288
proc port_bits {pattern} {
  set bits {}
  foreach port [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] { $term getName }]] {
    if {[string match $pattern $port]} { lappend bits $port }
  }
  return $bits
}
proc on_m5_tracks {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}
proc place_pin_row {pins start pitch} {
  set x [on_m5_tracks $start]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}
set coefficient_pins [concat coef_valid coef_last [port_bits coef_user*] [port_bits coef_data*] coef_ready]
set middle_pins [concat rst_n scan_en test_mode [port_bits scan_in*] clk_enc [port_bits scan_out*]]
set table_pins [concat tbl_we [port_bits tbl_addr*] [port_bits tbl_wdata*]]
set read_pins [concat rd_req [port_bits rd_addr*] ivl_release [port_bits rd_data*] ivl_done \
  [port_bits ivl_bytes*] ivl_last lane_idle lane_error]
set all_pins [concat $coefficient_pins $middle_pins $table_pins $read_pins]
if {[llength [lsort -unique $all_pins]] != [llength [$block getBTerms]]} {
  utl::error FLW 12 "[llength [lsort -unique $all_pins]] pins in the groups of [llength [$block getBTerms]] ports."
}
set group_gap 1.0
set span [expr {([llength $all_pins] - 1) * $pin_pitch + 3 * $group_gap}]
set x [expr {($die_width - $span) / 2.0}]
foreach group [list $coefficient_pins $middle_pins $table_pins $read_pins] {
  set x [expr {[place_pin_row $group $x $pin_pitch] - $pin_pitch + $group_gap}]
}
utl::info FLW 15 [format "%d pins from x = %.3f to %.3f um on the %.2f um south edge." [llength $all_pins] \
  [expr {($die_width - $span) / 2.0}] [expr {$x - $group_gap}] $die_width]

# Scan flops
swap_scan_flops

save_stage 2_1_floorplan
