# Top level for its timing views, functional mode

create_clock -name clk_enc -period 908 [get_ports clk_enc]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

# Functional setting
# test_mode is tied low outside test, so the clamps and clock gates see only their functional controls. scan_en
# is low outside shift, so the scan inputs of the flops and lanes carry no path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# No driving cell or clock uncertainty
# The chip gives both. A driver given here can be counted into every arc of the models, and an uncertainty goes
# into their minimum period, so the chip's own would come on top. Loads, derates and the FIFO's margin are those
# of the functional mode.
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source constraints/jenc/crossings.sdc
