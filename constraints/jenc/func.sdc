# Top level, functional mode

create_clock -name clk_enc -period 908 [get_ports clk_enc]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

# Functional setting
# test_mode is tied low outside test, so the clamps and clock gates see only their functional controls and the
# lane chains' feed-through to scan_out is no path here.
set_case_analysis 0 [get_ports test_mode]
# scan_en is high only while the tester shifts. No mode captures at speed, so outside shift it is held low and
# the scan inputs of the flops and lanes carry no path.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Typical-only SRAM views
# The kit gives the output FIFO's macro a typical view only, so its delays get 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source constraints/jenc/crossings.sdc
source constraints/jenc/ports.sdc
