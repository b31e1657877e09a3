// Clock gate model for the lane benches

module ofe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable || scan_en;
    end
  end

  assign gclk = clk && enable_latch;

endmodule
