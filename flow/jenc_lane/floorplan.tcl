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
# The lane is a 2:1 rectangle at 53% utilization of the routed layout, counting cells, taps and SRAMs over the
# core. Scan adds 11 to 13% to the synthesized cell area and the clock tree, hold buffers and repair 8 to 24% more,
# so we take 1.12 x 1.16 of it, and 3% of that again for taps. A coded bank is 84 um tall and stands upright, so the
# core must also clear 84 um, a 2 um halo and a 4 um strip of rows below the banks. The taller outline wins.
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
set core_at_target [expr {($routed_area + $macro_area) / 0.53}]
set height_at_target [expr {sqrt($core_at_target / 2.0)}]
set bank_height 84.0
set height_for_banks [expr {$bank_height + 2.0 + 4.0}]
set core_height [expr {max($height_at_target, $height_for_banks)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(2.0 * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
utl::info FLW 10 [format "Outline: synthesized cells %.0f um2, expected routed %.0f um2, SRAMs %.0f um2; 53%% gives a core %.1f um tall, the banks need %.1f um; core %.2f x %.2f um, expected utilization %.1f%%." \
  $synthesized_area $routed_area $macro_area $height_at_target $height_for_banks $core_width $core_height \
  [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}]]

set margin 1.08
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $asap7/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# SRAMs
# The input buffer and the AC table stand at the west end of the north edge with their pins facing east into the
# logic. The two coded banks stand at the east end, flush with the north edge, and face each other across a
# channel that holds the write and read port logic right above the read port pins.
proc sram_of {master_name} {
  set found [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    $inst getName
  }]]
  if {![llength $found]} { utl::error FLW 11 "No instance of $master_name." }
  return $found
}
set input_buffer [sram_of fakeregfile_128x64]
set ac_table [sram_of fakeram_256x64]
lassign [sram_of fakeram_256x128] bank0 bank1

set side_channel 10.0
set bank_channel 20.0
set table_width 16.72
set bank_width 16.72

place_macro -macro_name $input_buffer -orientation MY -exact \
  -location [list $core_left [expr {$core_top - 33.6}]]
place_macro -macro_name $ac_table -orientation MY -exact \
  -location [list [expr {$core_left + 8.36 + $side_channel}] [expr {$core_top - 42.0}]]
place_macro -macro_name $bank1 -orientation R0 -exact \
  -location [list [expr {$core_right - $bank_width}] [expr {$core_top - $bank_height}]]
place_macro -macro_name $bank0 -orientation MY -exact \
  -location [list [expr {$core_right - 2 * $bank_width - $bank_channel}] [expr {$core_top - $bank_height}]]
foreach name [list $input_buffer $ac_table $bank0 $bank1] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows and taps
# Rows keep 2 um from every SRAM. Taps every 25 um keep each cell within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Channel keep-outs
# Global placement leaves the channels that SRAM pins face free, so that the tracks of the pins' escapes stay open
# and the hold and repair buffers on those pins find room there later.
set bank_channel_left [expr {$core_right - $bank_width - $bank_channel}]
create_blockage -soft -region [list $bank_channel_left [expr {$core_top - $bank_height}] \
  [expr {$core_right - $bank_width}] $core_top]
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
set die_middle [expr {$margin + $core_width / 2.0}]
place_pin_row $west_pins 4.0 $pin_pitch
place_pin_row $middle_pins [expr {$die_middle - 7 * $pin_pitch}] $pin_pitch
place_pin_row $east_pins [expr {$core_right - 3.0 - ([llength $east_pins] - 1) * $pin_pitch}] $pin_pitch

# Scan flops
swap_scan_flops

save_stage 2_1_floorplan
