rtl/ofe_sync.sv
rtl/ofe_clock_gate.sv
rtl/ofe_sram_256x32.sv
rtl/ofe_sram_64x256.sv
rtl/ofe_recip.sv
rtl/ofe_seed.sv
rtl/ofe_tensor_stream.sv
rtl/ofe_tensor_gradient.sv
rtl/ofe_tensor_sum.sv
rtl/ofe_tensor_inverse.sv
rtl/ofe_tensor.sv
rtl/ofe_ring.sv
rtl/ofe_warp_rf.sv
rtl/ofe_lane.sv
rtl/ofe_loader_band.sv
rtl/ofe_loader.sv
rtl/ofe_sequencer_fill.sv
rtl/ofe_sequencer_table.sv
rtl/ofe_sequencer_flow.sv
rtl/ofe_sequencer.sv
rtl/ofe_flow_writer.sv
rtl/ofe.sv
