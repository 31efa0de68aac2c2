# Lane power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's grid to land on

source flow/jenc_lane/setup.tcl
open_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, which the M5 straps cross above it.
define_pdn_grid -name srams -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

save_stage 2_2_pdn
