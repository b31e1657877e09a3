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
