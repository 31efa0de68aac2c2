# Repair rounds on the routed top, with the place and route tool's own command for rounds of repair, routing and
# extraction (laypnr's repair_routed_timing). The top's ECO stages call these procedures and name no option of it.
# Each round repairs on extracted wires, routes the changed nets again and keeps the round only if it gains.

# Functional mode: setup, hold and limits, with margins of 5 ps for setup and 10 ps for hold. Extra rounds are
# allowed where a miss is closing, and a round is kept for any gain.
proc routed_repair_functional {rules} {
  repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin 5 -hold_margin 10 \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}

# Scan shift mode: hold only, with a margin of 5 ps, in at most two rounds. Slew and capacitance were repaired
# by the functional rounds; a repair of them here would resize and buffer with no regard to functional setup.
# Hold repair here has that blindness too: at 0.908 ns one shift path at 8.8 ps set off a 10 ps round whose
# buffers and resizes on shared input port paths cost the functional mode 24 ps of setup. The chains' steps are
# top paths that no block view changes, and the slack already holds sign-off's 8 ps of hold uncertainty, so 5 ps
# is margin enough.
proc routed_repair_shift_hold {rules} {
  repair_routed_timing -rounds 2 -hold_margin 5 -skip_design \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}

# Limits only, for nets that the modes' constants hide: slew and capacitance, no hold repair, in at most two rounds.
# The caller lifts the constants and cuts the paths they would open, so that setup has nothing new to repair.
proc routed_repair_limits {rules} {
  repair_routed_timing -rounds 2 -skip_hold \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
