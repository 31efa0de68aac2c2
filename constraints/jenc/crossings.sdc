# Asynchronous inputs and clock crossings of the top, shared by the functional and lanes-off modes

# Register port handshake
# Request, acknowledge and the domains' resets cross through two-flop synchronizers, and address, write data and
# read data are held stable by the four-phase protocol until the far side has seen the request or acknowledge. Only
# the wire and logic delay to the far register matter, and one clk_enc period bounds it below the synchronizers'
# settling time. Hold between the unrelated clocks has no meaning.
set_max_delay 908 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_enc]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_enc]

# Same handshake in the other direction, for the acknowledge, read data and the clk_enc side's reset.
set_max_delay 908 -ignore_clock_latency -from [get_clocks clk_enc] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_enc] -to [get_clocks clk_cfg]

# Asynchronous inputs
# Both resets and the power-good flag change at any time and enter only the first stage of a synchronizer, so
# the delay to that stage is bounded by one clk_enc period and hold is not checked.
set asynchronous_inputs [get_ports {enc_rst_n cfg_rst_n enc_pwr_good}]
set_max_delay 908 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
