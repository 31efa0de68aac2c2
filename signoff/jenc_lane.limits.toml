# Hallingdal-JENC lane partition, from the specification's targets
kind = "block"
kit = "asap7"

# planned lane cells (24,000), doubled as a ceiling
cells = 48000

[timing]

# 1.1 GHz grade
[[timing.clock]]
name = "clk_enc"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# 3% at 1.25 times full load is 2.4% at the workload's power, 0.8% of it inside the lane
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, each accessed every cycle, 1.0 GHz estimates scaled to 1.1 GHz
[power]
macro_mw.fakeregfile_128x64 = 1.65
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeram_256x128 = 3.3

# outline of release 2.0 (80.73 x 161.46 um, long side north-south), held for chip integration
[[goal]]
figure = "die_width_um"
min = 80.72
max = 80.74

[[goal]]
figure = "die_height_um"
min = 161.45
max = 161.47

# release 3.1: full-load power on the workload at least 10% below release 3.0's 31.13 mW
[[goal]]
figure = "power_mw"
max = 28.0
