# Top level power grid: VDD_AON over the strip and the north-east corner, VDD_ENC over the lanes, VSS shared

source flow/jenc/setup.tcl
open_stage 2_1_floorplan

# Supply nets
# Every top cell and both FIFO banks are on VDD_AON; the lanes' VDD pins are VDD_ENC.
add_global_connection -net VDD_ENC -inst_pattern {^u_lane[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -inst_pattern {^(?!u_lane[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
# M8 and M9 resistance
# The platform gives these layers none, which stops the grid's drop analysis (PSM-0021), so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_ENC

# Top grid
# Rails on M1 and M2, then M5 and M6 over the strip and the corner. The lanes block M1 to M6 and their own grids
# take M7 to M9 over them, so these straps stop at the lanes. M5 has a strap of each net every 2.7 um and M7 every
# 5.4 um, twice release 1.0's density, since the strip's VDD_AON is fed from one bump row. With M5 every 5.4 um the
# quick drop analysis put the merger's root gate at 3.4 mV instead of 2.4 mV (runs/top_bumps.rst). M7 is the top's
# last signal layer and still keeps 80% of its tracks. M8 and M9 carry no signals, so each net gets a 1.6 um strap
# every 5.4 um.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lane grids
# VDD_ENC and VSS on M7 to M9 over each lane, joined to the lanes' M6 pins. The halo covers the gaps between lanes,
# so that no VDD_AON strap of the top grid is left there (west halo as wide as the gap).
# The east halo is the rows' own 1.08 um, since the merger's rows run beside lane 3 below the banks.
set block [ord::get_db_block]
set lane0_box [[$block findInst u_lane0] getBBox]
set lane1_box [[$block findInst u_lane1] getBBox]
set lane_gap [expr {([$lane1_box xMin] - [$lane0_box xMax]) / double([$block getDbUnitsPerMicron])}]
define_pdn_grid -name lanes -macro -instances {^u_lane[0-3]$} -grid_over_boundary -starts_with POWER \
  -halo [list $lane_gap 0 1.08 0]
# The top routes no signal across a lane, so M7 here takes a strap of each net every 1.8 um, which gives the
# lane's M6 pins three times the vias and spreads a lane's current towards the pad columns.
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset 1.0
add_pdn_stripe -grid lanes -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid lanes -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

# FIFO banks
define_pdn_grid -name banks -macro -cells {^fakeram_256x64$} -halo 0.54 -starts_with POWER
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Joints across the lane row
# pdngen keeps each grid's shapes apart, which would leave every lane's VDD_ENC and VSS an island. The lanes'
# M8 straps lie on the same tracks as the top grid's (VDD_ENC beside VDD_AON, VSS beside VSS), so each M8
# strap of VDD_ENC and VSS is carried across the gap to the next piece of its own net: lane to lane for both,
# and lane 3 to the corner for VSS.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set joint_limit [expr {20 * [$block getDbUnitsPerMicron]}]
foreach net_name {VDD_ENC VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set pieces {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m8} {
      dict lappend pieces [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  set joints 0
  dict for {span ranges} $pieces {
    set ranges [lsort -integer -index 0 $ranges]
    foreach left [lrange $ranges 0 end-1] right [lrange $ranges 1 end] {
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      if {$gap > 0 && $gap <= $joint_limit} {
        odb::dbSBox_create $swire $m8 [lindex $left 1] [lindex $span 0] [lindex $right 0] [lindex $span 1] STRIPE
        incr joints
      }
    }
  }
  utl::info FLW 20 "$net_name: $joints joints on M8."
}

# Each supply must now be one piece
# The top has no supply ports yet: the bumps feed it from above.
foreach net_name {VDD_AON VDD_ENC VSS} {
  check_power_grid -net $net_name -dont_require_terminals -error_file $build/reports/2_2_pdn_$net_name.rpt
}

save_stage 2_2_pdn
