# Port budgets of the top, shared by the functional and lanes-off modes

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_enc]
set register_port [at_mean_arrival clk_cfg]

# Coefficient input from the quantizer
set coefficient_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 400 $coefficient_inputs
set_input_delay {*}$outside -min 0 $coefficient_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Coded stream to the DMA
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 500 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_port -max 2250 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_port -max 2250 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Test ports
# The same half cycle as the lane ports; test_mode has its case analysis in each mode instead.
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 454 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 454 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
