# Lane partition, for its timing views

create_clock -name clk_enc -period 908 [get_ports clk_enc]

# No driving cell
# The top times its own drivers into the lane's pins, so a driver given here would be counted twice in every
# arc of the views. Loads, derates and the SRAM margin are those of the functional mode.
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
set lane_srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late 1.10 -cell_delay $lane_srams
