// Band SRAM with output register

module ofe_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;

  fakeram7_256x32 macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
