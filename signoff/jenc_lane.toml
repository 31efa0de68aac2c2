include = "signoff/jenc_lane.limits.toml"
design = "designs/jenc_lane.json"

# The layout read; a trial on an earlier stage names its DEF with -D lane_def=...
[vars]
lane_def = "build/jenc_lane/final.def"

[files]
synth = "build/jenc_lane/1_synth.v"
def = "$lane_def"
gds = "build/jenc_lane/final.gds"

# Kit SRAMs, simulated by our own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Port budgets
# Every lane port faces a register of the top's boundary row, and each side gets half the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/jenc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jenc_lane/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four lane chains are stitched by the flow after the first placement, and the flow puts test_mode on the SE pins of the clock gates that synthesis inferred"

[[allow]]
what = "unread_input"
names = ["coef_data[12]", "coef_data[13]", "coef_data[14]", "coef_data[15]",
         "coef_data[28]", "coef_data[29]", "coef_data[30]", "coef_data[31]",
         "coef_data[44]", "coef_data[45]", "coef_data[46]", "coef_data[47]",
         "coef_data[60]", "coef_data[61]", "coef_data[62]", "coef_data[63]"]
reason = "the top nibble of each 16-bit coefficient slot carries no data and is ignored by the interface"

# The workload's steady stream, as the testbench marks it
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
