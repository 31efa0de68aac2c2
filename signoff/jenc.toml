include = ["signoff/jenc.limits.toml", "signoff/jenc.bumps.toml"]
design = "$top_design"

[files]
synth = "$top_synth"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

# Release 2.1's top. The ECO's configuration takes these from make (-D), since an including file cannot set them.
[vars]
top_design = "designs/jenc.json"
top_synth = "build/jenc/1_synth.v"
top_build = "build/jenc"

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

# Port budgets beside the specification's
# The test ports get half a cycle each side, as the lane ports do; clocks, resets and power-good only a driver.
[[timing.port]]
name = "scan_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "lanes_off"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift every port gets half the shift period at each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Hardened lane partition, placed four times
[[macro]]
name = "jenc_lane"
lef = "build/jenc_lane/jenc_lane.lef"
gds = "build/jenc_lane/final.gds"
lib = { slow = "build/jenc_lane/jenc_lane_ss.lib", typical = "build/jenc_lane/jenc_lane_tt.lib", fast = "build/jenc_lane/jenc_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/jenc/func.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/jenc/lanes_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jenc/shift.sdc"]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["enc_rst_n", "cfg_rst_n"]
modes = ["func", "lanes_off"]
reason = "outside resets, asserted at any time and released through a two-flop synchronizer of their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["enc_pwr_good"]
reason = "the board's power-good flag for VDD_ENC, which changes at any time"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_cfg_port.ack_level"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["u_cfg_port.u_cfg_rst_sync.stage2", "u_enc_rst_sync.stage2"]
reason = "each domain's synchronized reset is passed to the other side through a synchronizer of that side, so that both halves of the handshake return to idle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
to = ["u_cfg_port.acc_we", "u_cfg_port.acc_addr", "u_cfg_port.acc_wdata"]
reason = "held stable from the request until the acknowledge, and taken in clk_enc only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_held"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held stable from the access until the next one, and taken in clk_cfg only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains (20 to 23) and each lane's five are stitched by the flow, lane chains pass through the clamps to scan_out, the flow puts test_mode on the SE pins of the clock gates that synthesis inferred, and its ECO puts a lockup latch where a top chain changes clock"

# Lockup latches of the top's scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "where a top scan chain steps from a flop of one clock into a flop of the other, the ECO on the routed layout puts a latch that is open while the launching flop's clock is low; it feeds only the next flop's scan input"

# The workload's steady stream, as the testbench marks it
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
