// Tensor inverse unit test

module tb_ofe_tensor_inverse;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic               rst;
  logic               scan_en = 1'b0;
  logic               advance;
  logic               in_valid;
  logic [18:0]        a;
  logic signed [19:0] b;
  logic [18:0]        d;
  logic               out_valid;
  logic [63:0]        out_tensor;

  ofe_tensor_inverse dut (.*);

  logic [18:0] vector_a [$];
  logic [19:0] vector_b [$];
  logic [18:0] vector_d [$];
  logic [63:0] vector_word [$];
  int errors = 0;
  int checked = 0;
  int sent = 0;
  int stall_percent = 0;

  // Results leave in order; advance may stall the pipeline at any cycle
  always @(posedge clk) begin
    if (!rst && advance && out_valid) begin
      if (out_tensor !== vector_word[checked]) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_ofe_tensor_inverse: a %h b %h d %h gave %h, expected %h", vector_a[checked],
                   vector_b[checked], vector_d[checked], out_tensor, vector_word[checked]);
        end
      end
      checked++;
    end
  end

  always @(negedge clk) begin
    advance <= $urandom_range(99) >= stall_percent;
  end

  task automatic run(input int stalls, input int gaps);
    int start;
    stall_percent = stalls;
    start = checked;
    sent = 0;
    while (sent < vector_a.size()) begin
      @(negedge clk);
      #1;
      if (advance) begin
        if ($urandom_range(99) >= gaps) begin
          in_valid = 1'b1;
          a = vector_a[sent];
          b = vector_b[sent];
          d = vector_d[sent];
          sent++;
        end else begin
          in_valid = 1'b0;
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    while (checked - start < vector_a.size()) begin
      @(negedge clk);
    end
    $display("tb_ofe_tensor_inverse: %0d results with %0d%% stalls and %0d%% gaps", vector_a.size(), stalls, gaps);
    checked = 0;
  endtask

  string path;
  int file;
  logic [18:0] value_a;
  logic [19:0] value_b;
  logic [18:0] value_d;
  logic [63:0] value_word;
  int total = 0;

  initial begin
    rst = 1'b1;
    in_valid = 1'b0;
    a = '0;
    b = '0;
    d = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_ofe_tensor_inverse: no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_ofe_tensor_inverse: cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h", value_a, value_b, value_d, value_word) == 4) begin
      vector_a.push_back(value_a);
      vector_b.push_back(value_b);
      vector_d.push_back(value_d);
      vector_word.push_back(value_word);
    end
    $fclose(file);
    $display("tb_ofe_tensor_inverse: %0d model vectors", vector_a.size());
    repeat (3) @(negedge clk);
    rst = 1'b0;

    run(0, 0);
    total += vector_a.size();
    run(30, 20);
    total += vector_a.size();

    $display("tb_ofe_tensor_inverse: %0d results checked, %0d errors", total, errors);
    if (errors == 0 && total > 0) begin
      $display("tb_ofe_tensor_inverse: PASS");
    end else begin
      $display("tb_ofe_tensor_inverse: FAIL");
    end
    $finish;
  end

endmodule
