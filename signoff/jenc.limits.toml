# Hallingdal-JENC top level, from the specification's targets
kind = "block"
kit = "asap7"

# planned top-level cells (15,000), doubled as a ceiling
cells = 30000

[timing]

# 1.1 GHz grade
[[timing.clock]]
name = "clk_enc"
modes = ["func", "lanes_off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "lanes_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# coefficients from the adjacent quantizer
[[timing.port]]
name = "s_axis_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# coded stream to the DMA
[[timing.port]]
name = "m_axis_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register port
[[timing.port]]
name = "cfg_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# 3% at 1.25 times full load is 2.4% at the workload's power, 1.6% of it for the top
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR, each accessed every cycle, 2.0 mW at 1.0 GHz scaled to 1.1 GHz
[power]
macro_mw.fakeram_256x64 = 2.2

# 2.4 Gpixel/s in 4:2:0 plus 10% is 3.96 coefficients a cycle at 1.0 GHz; at 1.1 GHz the same rate serves 2.64 Gpixel/s
[[goal]]
figure = "bench_coeff_per_kcycle"
min = 3960

# outline of release 2.0 (396.306 x 225.72 um), held for chip integration
[[goal]]
figure = "die_width_um"
min = 396.3
max = 396.31

[[goal]]
figure = "die_height_um"
min = 225.71
max = 225.73

# release 3.1: full-load power on the workload at least 10% below release 3.0's 142.66 mW
[[goal]]
figure = "power_mw"
max = 128.4
