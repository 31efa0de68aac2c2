# Top level with the lanes switched off

create_clock -name clk_enc -period 908 [get_ports clk_enc]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

# Clamps set
# While VDD_ENC may be down the power control holds clamp_en at 1 and test_mode is 0, so every clamp gives 0 and
# no path starts in a lane. The register stores clamp_en, so its inverting output is held at 0 and a true one at 1.
set_case_analysis 0 [get_ports test_mode]
# scan_en is high only while the tester shifts. No mode captures at speed, so outside shift it is held low and
# the scan inputs of the flops and lanes carry no path.
set_case_analysis 0 [get_ports scan_en]
foreach clamp_pin [get_pins -of_objects [get_cells -hierarchical *power_ctrl*clamp_en*] -filter "direction == output"] {
  set_case_analysis [expr {[get_property $clamp_pin lib_pin_name] eq "QN" ? 0 : 1}] $clamp_pin
}

source constraints/common.sdc

# Typical-only SRAM views
# The kit gives the output FIFO's macro a typical view only, so its delays get 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source constraints/jenc/crossings.sdc
source constraints/jenc/ports.sdc
