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

# Held data into the encoder side
# scan_en selects the scan input of every flop in shift, so the register port's held fields, which reach clk_enc
# registers through their functional D pins, are captured by none of them. The shift clock's two trees differ by
# some 350 ps, so hold is released on those D pins alone; the chain's own steps into clk_enc keep their hold check.
set held_data_pins {}
foreach pin [all_registers -clock clk_enc -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend held_data_pins $pin
  }
}
set_false_path -hold -from [get_clocks clk_cfg] -to $held_data_pins

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_enc]
set register_port [at_mean_arrival clk_cfg]

# Port budgets
# Half the shift period at each side. The register port's pins face clk_cfg registers, so they count from that
# clock's tree, which is some 350 ps shorter than clk_enc's.
set shift_inputs [delete_from_list [all_inputs -no_clocks] \
  [get_ports {scan_en test_mode enc_rst_n cfg_rst_n enc_pwr_good cfg_req cfg_we cfg_addr* cfg_wdata*}]]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set shift_outputs [delete_from_list [all_outputs] [get_ports {cfg_ack cfg_rdata*}]]
set_output_delay {*}$outside -max 5000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_port -max 5000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_port -max 5000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs
