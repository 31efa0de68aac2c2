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
# The coded banks stand upright and set the height: a bank is 84.0 um tall, and 312 rows of 0.27 um (84.24 um)
# are the fewest that hold it. Each bank stands flush with the core's south and north edges, so no row runs
# above or below it, and keeps a halo only on its pin side. The core inset is two rows (0.54 um), which keeps
# the rows and their M2 tracks in step with the die and on the site grid. The die is then 85.32 um tall and,
# at 2:1, 170.64 um wide, and the core 169.56 x 84.24 um (3,140 sites by 312 rows). No smaller 2:1 outline
# holds an upright bank.
# The cells come to what they come to in that core. Scan adds 11 to 13% to the synthesized cell area and the
# clock tree, hold buffers and repair 8 to 24% more, so we expect 1.12 x 1.16 of it, and 3% of that again for
# taps, at the routed layout. With STAGE_BLOCKS 3 that falls short of the 53% target, which cannot be reached
# inside this outline without adding logic.
set rows 312
set margin 0.54
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set sites [expr {int(round($core_width / $site_width))}]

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
set routed_area [expr {$synthesized_area * 1.12 * 1.16 * 1.03}]
utl::info FLW 10 [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um (%d rows, %d sites); synthesized cells %.0f um2, expected routed %.0f um2, SRAMs %.0f um2; expected utilization %.1f%%." \
  $die_width $die_height $core_width $core_height $rows $sites $synthesized_area $routed_area $macro_area \
  [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $asap7/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# SRAMs
# The input buffer and the AC table stand at the west end of the north edge with their pins facing east into the
# logic, the input buffer flush with the core's west edge. The two coded banks stand back to back at the east
# end, flush with the south and north edges: bank 0 faces west into the packer, bank 1 faces east into the read
# port, whose pins take the east end of the south edge. Every SRAM sits on the M4 track grid, so that its pins
# lie on tracks.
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

set side_channel 10.0
set read_port_width 40.0
set bank_width 16.72
set bank_height 84.0

place_macro -macro_name $input_buffer -orientation MY -exact \
  -location [list $core_left [on_m4_tracks [expr {$core_top - 33.6}]]]
place_macro -macro_name $ac_table -orientation MY -exact \
  -location [list [on_sites [expr {$core_left + 8.36 + $side_channel}]] [on_m4_tracks [expr {$core_top - 42.0}]]]
set bank_bottom [expr {[on_m4_tracks $core_bottom] < $core_bottom ? [on_m4_tracks $core_bottom] + 0.048 : [on_m4_tracks $core_bottom]}]
set bank0_left [on_sites [expr {$core_right - $read_port_width - 2 * $bank_width}]]
place_macro -macro_name $bank0 -orientation R0 -exact -location [list $bank0_left $bank_bottom]
place_macro -macro_name $bank1 -orientation MY -exact -location [list [expr {$bank0_left + $bank_width}] $bank_bottom]
foreach name [list $input_buffer $ac_table $bank0 $bank1] {
  [$block findInst $name] setPlacementStatus FIRM
}
set bank1_right [expr {$bank0_left + 2 * $bank_width}]

# Input buffer pin strip
# The register file's LEF leaves a 0.1 um strip of M4 along its pin edge free of its obstruction, and the router
# then drops M5 vias onto the pins there, too close to the ends of the macro's supply bars and to each other. An
# M5 obstruction over the strip makes it reach those pins along M4 from outside the macro.
set box [[$block findInst $input_buffer] getBBox]
set strip [expr {round(0.1 * $micron)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]

# Rows and taps
# Rows keep 2 um from every SRAM, which leaves the halo on the pin sides, since the banks' other sides touch each
# other and the core edges. Taps every 25 um keep each cell within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Channel keep-out
# Global placement leaves the channel that the input buffer's pins face free, so that the tracks of the pins'
# escapes stay open and the hold and repair buffers on those pins find room there later.
create_blockage -soft -region [list [expr {$core_left + 8.36}] [expr {$core_top - 33.6}] \
  [expr {$core_left + 8.36 + $side_channel}] $core_top]

# Pins
# Every pin is on the south edge on M5: coefficient and table ports from the west end, the clock in the middle
# with reset and test pins beside it, and the read port and interval status at the east end.
set pin_pitch 0.384
proc port_bits {pattern} {
  set bits {}
  foreach port [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] { $term getName }]] {
    if {[string match $pattern $port]} { lappend bits $port }
  }
  return $bits
}
proc place_pin_row {pins start pitch} {
  set x $start
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
set west_pins [concat coef_valid coef_last [port_bits coef_user*] [port_bits coef_data*] coef_ready \
  tbl_we [port_bits tbl_addr*] [port_bits tbl_wdata*]]
set middle_pins [concat rst_n scan_en test_mode [port_bits scan_in*] clk_enc [port_bits scan_out*]]
set east_pins [concat rd_req [port_bits rd_addr*] ivl_release [port_bits rd_data*] ivl_done \
  [port_bits ivl_bytes*] ivl_last lane_idle lane_error]
set die_middle [expr {$die_width / 2.0}]
place_pin_row $west_pins 4.0 $pin_pitch
place_pin_row $middle_pins [expr {$die_middle - 7 * $pin_pitch}] $pin_pitch
place_pin_row $east_pins [expr {$core_right - 2.0 - ([llength $east_pins] - 1) * $pin_pitch}] $pin_pitch
if {$core_right - 2.0 - ([llength $east_pins] - 1) * $pin_pitch < $bank1_right + 2.0} {
  utl::error FLW 12 "The read port pins reach under bank 1."
}

# Scan flops
swap_scan_flops

save_stage 2_1_floorplan
