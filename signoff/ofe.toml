include = "signoff/ofe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ofe/synth.v"
def = "build/ofe/final.def"
gds = "build/ofe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Budgets that the specification leaves to the implementation: the scan ports in functional mode
# (held idle there, given the streams' budget), and every data port in scan shift at 5 ns, where
# the tester's edges give one fifth of the period on each side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "cflow_in_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "homog_in_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "flow_out_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch between the ring_clk and core_clk flip-flops of scan chain 0"

[[allow]]
what = "unread_input"
names = ["pix_in_data[120]", "pix_in_data[121]", "pix_in_data[122]", "pix_in_data[123]", "pix_in_data[124]", "pix_in_data[125]", "pix_in_data[126]", "pix_in_data[127]"]
reason = "a pixel-in beat carries twelve 10-bit pixels, and the interface page leaves bits 127:120 unused"

# Branches that no input can reach
[[coverage.exclude]]
module = "ofe_lane"
text = ["exponent < 10'(STEP_SHIFT - LEFT_LIMIT)", "exponent > 10'(STEP_SHIFT + RIGHT_LIMIT)"]
reason = "The tensor word carries E = k + 17 - L only from -2 to 35, because a and d stay below 2^19 (25 products of at most 16,352 plus a LAMBDA of at most 65,535), so L is at most 19 and k at most 37. A determinant of zero or below gives E = 0. Neither limit of the shift is reached."

[[coverage.exclude]]
module = "ofe_sequencer"
text = ["default: state <= IDLE;"]
reason = "The state register is reset to IDLE and only ever loaded with one of the five coded states, so the three other codes cannot occur."

[[coverage.exclude]]
module = "ofe_tensor_inverse"
text = ["total_00[30] ? 18'h1FFFF", "total_11[30] ? 18'h1FFFF"]
reason = "The reciprocal is at most 2^23 - 2 (at m = 2^23, and 2^23 - 4,096 for the m of 0 that a zero determinant leaves), and the scaled a and d are below 2^19, so d q and a q round to at most 131,071 after the shift by 25 and never saturate."

[[coverage.exclude]]
module = "ofe_tensor_inverse"
text = ["rounded_01 > 20'sd131071", "rounded_01 < -20'sd131072"]
reason = "The scaled -b is a 20-bit signed value and q is at most 2^23 - 2, so -b q rounds to no less than -131,072, and above 131,071 only for a scaled -b of 2^19 - 1. That odd value needs a shift of zero and a |b| of 524,287, above the largest window sum of 408,800."

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.copy_req", "u_ring.copy_ack", "u_ring.status_req", "u_ring.status_ack"]
reason = "the four-phase request and acknowledge of the configuration copy and of the status copy, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "the asynchronous core reset pin, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.ring_rst_sync.stage"]
reason = "the asynchronous ring reset pin, released through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
to = ["u_ring.status_busy", "u_ring.status_frames", "u_ring.status_offset", "u_ring.status_reach", "u_ring.status_sat"]
reason = "the status word is loaded in the core domain only with the acknowledge, outside a core reset, and held while the request stands, so it is stable when the ring domain takes it once the synchronized acknowledge has arrived. A core reset lasts at least 40 ns, longer than the three ring_clk cycles in which the ring domain takes a word acknowledged before the reset, so the first load after the reset comes after that take."

[[crossing]]
scheme = "qualified"
from = ["u_ring.answer_data", "u_ring.answer_copy", "u_ring.answer_start"]
to = ["u_ring.cfg_height", "u_ring.cfg_lambda", "u_ring.cfg_load", "u_ring.cfg_origin", "u_ring.cfg_reach", "u_ring.cfg_width", "u_ring.cfg_start"]
reason = "the answer is held in the ring domain from its acknowledge until the request falls, and the core takes it only in the cycle that the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.copy_want"]
reason = "set with the request and held until the request falls, so the ring domain reads it only while the synchronized request stands. A core reset sets it while a request from before the reset can still stand, so the ring domain may read it as it changes. That answer is harmless: it clears a pending start either way, as the core reset must, and the core ignores it, because the reset has cleared its request and it asks again only after the acknowledge has fallen."

# Scan, stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after placement, so the RTL's scan outputs are tied low and its scan inputs unread"
