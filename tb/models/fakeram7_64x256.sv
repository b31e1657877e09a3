// Simulation model of fakeram7_64x256

// A write replaces the whole word. The read port returns the addressed word one cycle after ce_in,
// and on a write it returns the word as it was before the write. While ce_in is low the output keeps
// its last value.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // Check controls for unknowns
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && $isunknown({we_in, addr_in}))) begin
      $error("fakeram7_64x256 %m: unknown control (ce_in %b, we_in %b, addr_in %h)", ce_in, we_in, addr_in);
    end
  end

endmodule
