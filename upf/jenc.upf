# Power intent of the encoder: the top on VDD_AON, the four lanes on VDD_ENC, which the board switches

upf_version 2.1
set_scope /

# Supplies
create_supply_port VDD_AON -direction in
create_supply_port VDD_ENC -direction in
create_supply_port VSS -direction in
create_supply_net VDD_AON
create_supply_net VDD_ENC
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_ENC -ports VDD_ENC
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_ENC -function {power VDD_ENC} -function {ground VSS}

# Power domains
# Every cell of the top is always on, the clamps, clock gates and power control included.
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_LANE -elements {u_lane0 u_lane1 u_lane2 u_lane3} -supply {primary SS_ENC}

# Supply states
# There is no power switch on the chip: VDD_ENC is switched off the board, once STATUS.LANES_OFF is set.
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_ENC -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GROUND 0}
create_pst jenc_pst -supplies {VDD_AON VDD_ENC VSS}
add_pst_state lanes_on -pst jenc_pst -state {ON ON GROUND}
add_pst_state lanes_off -pst jenc_pst -state {ON OFF GROUND}

# Isolation
# The library has no isolation cell, so every lane output is clamped to 0 by an AND gate in the top, written in
# the RTL as u_boundaryK/u_clamp. The strategy names those instances. Note that the clamp also needs test_mode at
# 0: scan shift runs through the lanes with the clamps open, and only with VDD_ENC on.
set clamp_pins {}
foreach lane {0 1 2 3} {
  foreach port {coef_ready rd_data ivl_done ivl_bytes ivl_last lane_idle lane_error scan_out} {
    lappend clamp_pins [list u_boundary$lane/u_clamp u_lane$lane/$port]
  }
}
set_isolation iso_lane_outputs -domain PD_LANE -applies_to outputs \
  -isolation_supply_set SS_AON -clamp_value 0 \
  -isolation_signal u_power_ctrl/clamp_en -isolation_sense high \
  -location parent -instance $clamp_pins
