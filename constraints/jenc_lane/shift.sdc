# Lane partition, scan shift

create_clock -name clk_enc -period 10000 [get_ports clk_enc]

# Shift setting
# The tester holds scan_en and test_mode high through the whole shift, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# Typical-only SRAM views
# The kit gives these macros a typical view only, so their delays get 10% each way at every corner.
set lane_srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late 1.10 -cell_delay $lane_srams

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_enc]

# Port budgets
# Half the shift period at each side, as in the functional mode.
set lane_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en test_mode}]]
set_input_delay {*}$outside -max 5000 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
