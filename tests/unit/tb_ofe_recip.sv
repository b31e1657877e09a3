// Reciprocal unit test

module tb_ofe_recip;

  logic clk = 1'b0;
  logic enable;
  logic dut_clk;
  logic [23:0] m;
  logic [23:0] q;

  always #5 clk = ~clk;

  // Stall the pipeline as its users do, by gating its clock
  ofe_clock_gate gate (
    .clk(clk),
    .enable(enable),
    .scan_en(1'b0),
    .gclk(dut_clk)
  );

  ofe_recip dut (
    .clk(dut_clk),
    .m(m),
    .q(q)
  );

  // Expected values in flight, one per clock edge that passes the gate
  logic [23:0] expected [3];
  logic        filled [3];
  int errors = 0;
  int checked = 0;

  task automatic check_output();
    if (filled[2]) begin
      checked++;
      if (q !== expected[2]) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_ofe_recip: mismatch, q %h expected %h", q, expected[2]);
        end
      end
    end
  endtask

  // Drive one mantissa for one cycle
  task automatic apply(input logic [23:0] mantissa, input logic [23:0] result, input logic step);
    m = mantissa;
    enable = step;
    @(posedge clk);
    if (step) begin
      expected[2] = expected[1];
      filled[2] = filled[1];
      expected[1] = expected[0];
      filled[1] = filled[0];
      expected[0] = result;
      filled[0] = 1'b1;
    end
    @(negedge clk);
    check_output();
  endtask

  // Reference written from the specification's formula
  function automatic logic [23:0] reference(input logic [23:0] mantissa);
    longint index;
    longint seed;
    longint product;
    longint result;
    index = longint'(mantissa[22:13]);
    seed = ((longint'(1) << 23) + 2049 + 2 * index) / (2 * (2049 + 2 * index));
    product = (longint'(mantissa) * seed + 1024) >>> 11;
    result = (seed * ((longint'(1) << 24) - product) + 1024) >>> 11;
    if (result > (longint'(1) << 23)) begin
      result = longint'(1) << 23;
    end
    return 24'(result);
  endfunction

  string path;
  int file;
  int count;
  logic [23:0] mantissa;
  logic [23:0] result;
  logic [23:0] vectors_m [$];
  logic [23:0] vectors_q [$];

  initial begin
    for (int stage = 0; stage < 3; stage++) begin
      filled[stage] = 1'b0;
    end
    enable = 1'b0;
    m = 24'h800000;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_ofe_recip: no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_ofe_recip: cannot open %s", path);
    end
    while ($fscanf(file, "%h %h", mantissa, result) == 2) begin
      vectors_m.push_back(mantissa);
      vectors_q.push_back(result);
    end
    $fclose(file);
    if (vectors_m.size() < 1024) begin
      $fatal(1, "tb_ofe_recip: only %0d vectors in %s", vectors_m.size(), path);
    end
    @(negedge clk);

    // Model vectors, back to back
    $display("tb_ofe_recip: %0d model vectors, clock always on", vectors_m.size());
    foreach (vectors_m[index]) begin
      apply(vectors_m[index], vectors_q[index], 1'b1);
    end

    // Model vectors with random stalls
    $display("tb_ofe_recip: model vectors with a randomly gated clock");
    foreach (vectors_m[index]) begin
      while ($urandom_range(3) == 0) begin
        apply(24'($urandom) | 24'h800000, 24'h0, 1'b0);
      end
      apply(vectors_m[index], vectors_q[index], 1'b1);
    end

    // Every mantissa against the formula, including its final min()
    $display("tb_ofe_recip: sweeping all 2^23 mantissas");
    count = 0;
    for (int value = 'h800000; value < 'h1000000; value++) begin
      apply(24'(value), reference(24'(value)), 1'b1);
      count++;
    end
    for (int flush = 0; flush < 3; flush++) begin
      apply(24'h800000, reference(24'h800000), 1'b1);
    end

    $display("tb_ofe_recip: %0d outputs checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked >= count) begin
      $display("tb_ofe_recip: PASS");
    end else begin
      $display("tb_ofe_recip: FAIL");
    end
    $finish;
  end

endmodule
