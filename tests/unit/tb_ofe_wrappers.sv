// Wrapper unit test

module tb_ofe_wrappers;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int errors = 0;

  task automatic expect_equal(input string what, input logic [255:0] seen, input logic [255:0] wanted);
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("tb_ofe_wrappers: %s is %h, expected %h", what, seen, wanted);
      end
    end
  endtask

  // Devices under test
  logic         band_ce;
  logic         band_we;
  logic [7:0]   band_addr;
  logic [31:0]  band_wdata;
  logic [31:0]  band_rdata;
  logic         wide_ce;
  logic         wide_we;
  logic [5:0]   wide_addr;
  logic [255:0] wide_wdata;
  logic [255:0] wide_rdata;
  logic [2:0]   sync_d;
  logic [2:0]   sync_q;
  logic         gate_enable;
  logic         gate_scan_en;
  logic         gclk;

  ofe_sram_256x32 band (
    .clk(clk),
    .ce(band_ce),
    .we(band_we),
    .addr(band_addr),
    .wdata(band_wdata),
    .rdata(band_rdata)
  );

  ofe_sram_64x256 wide (
    .clk(clk),
    .ce(wide_ce),
    .we(wide_we),
    .addr(wide_addr),
    .wdata(wide_wdata),
    .rdata(wide_rdata)
  );

  ofe_sync #(.WIDTH(3)) sync (
    .clk(clk),
    .d(sync_d),
    .q(sync_q)
  );

  ofe_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(gate_scan_en),
    .gclk(gclk)
  );

  // Reference memories and the expected read data two cycles after each read
  logic [31:0]  band_memory [256];
  logic [255:0] wide_memory [64];
  logic [31:0]  band_expected [$];
  logic [255:0] wide_expected [$];
  logic [31:0]  band_last;
  logic [255:0] wide_last;
  int band_reads = 0;
  int wide_reads = 0;

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32 * part +: 32] = $urandom;
    end
    return value;
  endfunction

  // One random access per cycle on both memories
  task automatic memory_cycle(input bit fill);
    logic [31:0]  band_next;
    logic [255:0] wide_next;
    band_ce = fill || ($urandom_range(3) != 0);
    band_we = fill || ($urandom_range(2) == 0);
    band_addr = fill ? band_addr + 8'd1 : 8'($urandom);
    band_wdata = $urandom;
    wide_ce = fill || ($urandom_range(3) != 0);
    wide_we = fill || ($urandom_range(2) == 0);
    wide_addr = fill ? wide_addr + 6'd1 : 6'($urandom);
    wide_wdata = random_wide();

    // the macro output holds while ce is low and returns the old word on a write
    band_next = band_ce ? band_memory[band_addr] : band_last;
    wide_next = wide_ce ? wide_memory[wide_addr] : wide_last;
    if (band_ce && band_we) begin
      band_memory[band_addr] = band_wdata;
    end
    if (wide_ce && wide_we) begin
      wide_memory[wide_addr] = wide_wdata;
    end
    band_last = band_next;
    wide_last = wide_next;
    @(posedge clk);
    band_expected.push_back(band_next);
    wide_expected.push_back(wide_next);
    @(negedge clk);
    if (!fill && band_expected.size() > 1) begin
      band_reads++;
      expect_equal("band rdata", 256'(band_rdata), 256'(band_expected[band_expected.size() - 2]));
    end
    if (!fill && wide_expected.size() > 1) begin
      wide_reads++;
      expect_equal("wide rdata", wide_rdata, wide_expected[wide_expected.size() - 2]);
    end
  endtask

  // Count gated edges
  int gated_edges = 0;

  always @(posedge gclk) begin
    gated_edges++;
  end

  task automatic gate_cycles(input logic enable, input logic scan_en, input int cycles, input int wanted);
    int start;
    gate_enable = enable;
    gate_scan_en = scan_en;
    @(negedge clk);
    start = gated_edges;
    repeat (cycles) @(negedge clk);
    expect_equal($sformatf("gated edges (enable %b, scan_en %b)", enable, scan_en),
                 256'(gated_edges - start), 256'(wanted));
  endtask

  initial begin
    band_ce = 1'b0;
    band_we = 1'b0;
    band_addr = 8'hFF;
    band_wdata = '0;
    wide_ce = 1'b0;
    wide_we = 1'b0;
    wide_addr = 6'h3F;
    wide_wdata = '0;
    sync_d = '0;
    gate_enable = 1'b0;
    gate_scan_en = 1'b0;
    band_last = '0;
    wide_last = '0;
    @(negedge clk);

    // Fill both memories, then random traffic
    $display("tb_ofe_wrappers: SRAM wrappers, fill and random traffic");
    repeat (256) memory_cycle(1'b1);

    // A last read, so that the held output is a written word
    band_ce = 1'b1;
    band_we = 1'b0;
    wide_ce = 1'b1;
    wide_we = 1'b0;
    band_last = band_memory[band_addr];
    wide_last = wide_memory[wide_addr];
    @(negedge clk);
    band_expected.delete();
    wide_expected.delete();
    repeat (4000) memory_cycle(1'b0);
    $display("tb_ofe_wrappers: %0d band and %0d wide reads checked", band_reads, wide_reads);

    // Synchronizer delay is two edges
    $display("tb_ofe_wrappers: synchronizer");
    for (int step = 0; step < 50; step++) begin
      logic [2:0] value;
      value = 3'($urandom);
      sync_d = value;
      @(negedge clk);
      @(negedge clk);
      expect_equal("sync q", 256'(sync_q), 256'(value));
    end

    // Clock gate passes edges with enable or scan_en
    $display("tb_ofe_wrappers: clock gate");
    gate_cycles(1'b0, 1'b0, 10, 0);
    gate_cycles(1'b1, 1'b0, 10, 10);
    gate_cycles(1'b0, 1'b1, 10, 10);
    gate_cycles(1'b1, 1'b1, 10, 10);
    gate_cycles(1'b0, 1'b0, 10, 0);

    if (errors == 0 && band_reads > 1000 && wide_reads > 1000) begin
      $display("tb_ofe_wrappers: PASS");
    end else begin
      $display("tb_ofe_wrappers: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
