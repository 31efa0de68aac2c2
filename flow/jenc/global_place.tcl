# Top level global placement: a first placement to order the top's scan chains, then the timing-driven one

source flow/jenc/setup.tcl
source flow/jenc/scan.tcl
open_stage 2_2_pdn
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan chains by location
# The top's own flops form chains 16 to 19; chains 0 to 15 pass through the lanes and their clamps.
global_placement -density 0.5
stitch_top_chains 16 4

# Pins of the top's chains
# These ports had no loads when the pins were placed, so each now moves to the south edge below the first or last
# flop of its chain, on the first free M5 track there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taken_x {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[1[6-9]\]$} [$term getName]]} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == 0} { lappend taken_x [expr {([$box xMin] + [$box xMax]) / 2}] }
  }
}
proc free_track {x taken} {
  set pitch 192
  set x [expr {$x / $pitch * $pitch}]
  while {[lsearch -exact [lmap other $taken { expr {abs($other - $x) < 2 * $pitch} }] 1] >= 0} {
    incr x $pitch
  }
  return $x
}
foreach chain {16 17 18 19} {
  set first_flop [[lindex [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] 0] getInst]
  set output_buffer [[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst]
  set last_flop [[[[$output_buffer findITerm A] getNet] getFirstOutput] getInst]
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] flop [list $first_flop $last_flop] {
    set x [free_track [lindex [$flop getLocation] 0] $taken_x]
    lappend taken_x $x
    place_pin -pin_name [string map {\\ {}} $port] -layer M5 -location [list [expr {$x / double($dbu)}] 0] \
      -force_to_die_boundary
  }
}

# Timing-driven placement
# The top's cells fill only about a tenth of its own area, so a target density of 0.5 keeps each unit close to
# its pins and region without packing the strip under the buses.
global_placement -timing_driven -routability_driven -density 0.5 -skip_initial_place

save_stage 3_1_global
