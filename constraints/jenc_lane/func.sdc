# Lane partition, functional mode

create_clock -name clk_enc -period 908 [get_ports clk_enc]

source constraints/common.sdc

# Typical-only SRAM views
# The kit gives these macros a typical view only, so their delays get 10% each way at every corner.
set lane_srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late 1.10 -cell_delay $lane_srams

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_enc]

# Port budgets
# Each lane input is driven by a forward register in the top's boundary row right below the pin, and each lane
# output runs through one clamp gate into a boundary register in that row. A lane port gets half the cycle
# (454 ps of the 908 ps period) and the top keeps the other half for its clock to output or clamp, the wire across the edge and setup.
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 454 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 454 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
