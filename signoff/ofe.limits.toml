# Bagamoyo-OFE sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 1.6
macro_mw.fakeram7_256x32 = 1.1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6734
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "cflow_in_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "homog_in_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "flow_out_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "frame_cycles_per_4_lanes"
value = "(bench_pass_cycles * 172260 + bench_strip_cycles * 113) * bench_lanes / 4"
max = 12375000

# Outline fixed at RTL freeze: 362.88 x 181.44 um, a 2:1 rectangle sized for 62 % starting
# utilization of the area that the macros and their halos leave.
[[goal]]
figure = "die_area_um2"
min = 65840
max = 65842

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001

# Release 1.1, power and area recovery at the same clock and outline: workload power at TT on the
# locked bench (177.3 mW at release 1.0, of which 87.9 mW are the SRAMs' estimates), with no growth
# of the standard-cell area (29,728.3 um2 at release 1.0).
[[goal]]
figure = "power_mw"
max = 160

[[goal]]
figure = "cell_area_um2"
max = 29730
