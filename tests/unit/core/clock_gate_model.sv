// Behavioural clock gate for the core benches

module ofe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable || scan_en;
    end
  end

  assign gclk = clk && open;

endmodule
