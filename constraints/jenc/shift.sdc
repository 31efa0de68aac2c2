# Top level, scan shift

# The tester shifts both clock ports from one 100 MHz clock, so the two are timed together here.
create_clock -name clk_enc -period 10000 [get_ports clk_enc]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# Shift setting
# The tester holds scan_en and test_mode high through the whole shift, which also opens every clamp and clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# Typical-only SRAM views
# The kit gives the output FIFO's macro a typical view only, so its delays get 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Asynchronous inputs
# The resets and the power-good flag still enter only synchronizers, bounded here by one shift period.
set asynchronous_inputs [get_ports {enc_rst_n cfg_rst_n enc_pwr_good}]
set_max_delay 10000 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_enc]

# Port budgets
# Half the shift period at each side.
set shift_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en test_mode enc_rst_n cfg_rst_n enc_pwr_good}]]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
