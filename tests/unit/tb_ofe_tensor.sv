// Tensor unit test

module tb_ofe_tensor;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst;
  logic         scan_en = 1'b0;
  logic         strip_start;
  logic [6:0]   strip_width;
  logic [11:0]  level_rows;
  logic [15:0]  lambda;
  logic [119:0] tbeat_data;
  logic         tbeat_valid;
  logic         tbeat_ready;
  logic         tmpl_req;
  logic         tmpl_we;
  logic         tmpl_macro;
  logic [5:0]   tmpl_addr;
  logic [255:0] tmpl_wdata;
  logic         tmpl_gnt;
  logic [255:0] tmpl_rdata;
  logic         tens_req;
  logic [1:0]   tens_macro;
  logic [5:0]   tens_addr;
  logic [255:0] tens_wdata;
  logic         tens_gnt;
  logic [12:0]  tmpl_row_limit;
  logic [12:0]  tens_row_limit;
  logic [12:0]  tmpl_rows_done;
  logic [12:0]  tens_rows_done;
  logic         busy;

  ofe_tensor dut (.*);

  // Cases from the model
  typedef struct {
    int          width;
    int          rows;
    int          lambda;
    logic [9:0]  texture [$];
    logic [31:0] template_pixels [$];
    logic [63:0] tensors [$];
  } strip_case_t;

  strip_case_t cases [$];
  int errors = 0;

  task automatic read_cases(input string path);
    int file;
    int count;
    int values [3];
    logic [9:0]  pixel;
    logic [31:0] template_pixel;
    logic [63:0] tensor;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_ofe_tensor: cannot open %s", path);
    end
    if ($fscanf(file, "%d", count) != 1) begin
      $fatal(1, "tb_ofe_tensor: no case count in %s", path);
    end
    for (int index = 0; index < count; index++) begin
      strip_case_t entry;
      if ($fscanf(file, "%h %h %h", values[0], values[1], values[2]) != 3) begin
        $fatal(1, "tb_ofe_tensor: bad case header %0d", index);
      end
      entry.width = values[0];
      entry.rows = values[1];
      entry.lambda = values[2];
      for (int position = 0; position < 72 * entry.rows; position++) begin
        if ($fscanf(file, "%h", pixel) != 1) begin
          $fatal(1, "tb_ofe_tensor: short texture in case %0d", index);
        end
        entry.texture.push_back(pixel);
      end
      for (int row = 0; row < entry.rows; row++) begin
        for (int x = 0; x < 64; x++) begin
          if ($fscanf(file, "%h", template_pixel) != 1) begin
            $fatal(1, "tb_ofe_tensor: short template list in case %0d", index);
          end
          entry.template_pixels.push_back(template_pixel);
        end
        for (int x = 0; x < 64; x++) begin
          if ($fscanf(file, "%h", tensor) != 1) begin
            $fatal(1, "tb_ofe_tensor: short tensor list in case %0d", index);
          end
          entry.tensors.push_back(tensor);
        end
      end
      cases.push_back(entry);
    end
    $fclose(file);
  endtask

  // Settings of a run
  int current;
  int beat_percent;
  int template_percent;
  int tensor_percent;
  bit lane_limits;

  // Template beats: pair j carries row j - 34, clamped to the frame
  logic [119:0] beats [$];

  task automatic queue_beats(input int index);
    for (int pair = 0; pair < cases[index].rows + 47; pair++) begin
      int row;
      row = pair - 34;
      row = row < 0 ? 0 : row >= cases[index].rows ? cases[index].rows - 1 : row;
      for (int beat = 0; beat < 6; beat++) begin
        logic [119:0] data;
        for (int pixel = 0; pixel < 12; pixel++) begin
          data[10 * pixel +: 10] = cases[index].texture[72 * row + 12 * beat + pixel];
        end
        beats.push_back(data);
      end
    end
  endtask

  always @(posedge clk) begin
    if (tbeat_valid && tbeat_ready) begin
      void'(beats.pop_front());
    end
  end

  always @(negedge clk) begin
    tbeat_valid <= beats.size() > 0 && $urandom_range(99) < beat_percent;
    tbeat_data <= beats.size() > 0 ? beats[0] : {4{$urandom}};
  end

  // Template memories, with the read data two cycles after the grant
  logic [255:0] template_memory [2][64];
  logic [255:0] read_pipe [2];
  logic [1:0]   read_pipe_valid;
  int expected_template_row;
  int expected_template_word;
  int template_writes;

  always @(negedge clk) begin
    tmpl_gnt <= tmpl_req && $urandom_range(99) < template_percent;
    tens_gnt <= tens_req && $urandom_range(99) < tensor_percent;
    tmpl_rdata <= read_pipe_valid[1] ? read_pipe[1] : {8{$urandom}};
  end

  always @(posedge clk) begin
    read_pipe[1] <= read_pipe[0];
    read_pipe_valid[1] <= read_pipe_valid[0];
    read_pipe_valid[0] <= 1'b0;
    if (!rst && tmpl_req && tmpl_gnt) begin
      if (tmpl_we) begin
        if (tmpl_macro != expected_template_row[0] || tmpl_addr != {3'(expected_template_row >> 1), 3'(expected_template_word)}) begin
          errors++;
          $display("tb_ofe_tensor: template write to %0d/%h, expected row %0d word %0d", tmpl_macro,
                   tmpl_addr, expected_template_row, expected_template_word);
        end
        if (expected_template_row >= int'(tmpl_row_limit)) begin
          errors++;
          $display("tb_ofe_tensor: template row %0d written at limit %0d", expected_template_row, tmpl_row_limit);
        end
        for (int pixel = 0; pixel < 8; pixel++) begin
          int x;
          x = 8 * expected_template_word + pixel;
          if (x < cases[current].width
              && tmpl_wdata[32 * pixel +: 32] !== cases[current].template_pixels[64 * expected_template_row + x]) begin
            errors++;
            if (errors <= 10) begin
              $display("tb_ofe_tensor: case %0d template row %0d column %0d is %h, expected %h", current,
                       expected_template_row, x, tmpl_wdata[32 * pixel +: 32],
                       cases[current].template_pixels[64 * expected_template_row + x]);
            end
          end
        end
        template_memory[tmpl_macro][tmpl_addr] = tmpl_wdata;
        template_writes++;
        expected_template_word = (expected_template_word + 1) % 8;
        expected_template_row += expected_template_word == 0 ? 1 : 0;
      end else begin
        read_pipe[0] <= template_memory[tmpl_macro][tmpl_addr];
        read_pipe_valid[0] <= 1'b1;
      end
    end
  end

  // Tensor writes in row order, checked against the model
  int expected_tensor_row;
  int expected_tensor_word;
  int tensor_writes;

  always @(posedge clk) begin
    if (!rst && tens_req && tens_gnt) begin
      if (tens_macro != 2'(expected_tensor_row) || tens_addr != {2'(expected_tensor_row >> 2), 4'(expected_tensor_word)}) begin
        errors++;
        $display("tb_ofe_tensor: tensor write to %0d/%h, expected row %0d word %0d", tens_macro, tens_addr,
                 expected_tensor_row, expected_tensor_word);
      end
      if (expected_tensor_row >= int'(tens_row_limit)) begin
        errors++;
        $display("tb_ofe_tensor: tensor row %0d written at limit %0d", expected_tensor_row, tens_row_limit);
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        int x;
        x = 4 * expected_tensor_word + pixel;
        if (x < cases[current].width
            && tens_wdata[64 * pixel +: 64] !== cases[current].tensors[64 * expected_tensor_row + x]) begin
          errors++;
          if (errors <= 10) begin
            $display("tb_ofe_tensor: case %0d tensor row %0d column %0d is %h, expected %h", current,
                     expected_tensor_row, x, tens_wdata[64 * pixel +: 64],
                     cases[current].tensors[64 * expected_tensor_row + x]);
          end
        end
      end
      tensor_writes++;
      expected_tensor_word = (expected_tensor_word + 1) % 16;
      expected_tensor_row += expected_tensor_word == 0 ? 1 : 0;
    end
  end

  // Check that a request is held, with its fields, until it is granted
  logic         template_held = 1'b0;
  logic         tensor_held = 1'b0;
  logic [263:0] template_request;
  logic [263:0] template_fields;
  logic [263:0] tensor_fields;

  assign template_request = {tmpl_we, tmpl_macro, tmpl_addr, tmpl_we ? tmpl_wdata : 256'd0};

  always @(posedge clk) begin
    if (!rst && !strip_start && template_held && (!tmpl_req || template_request !== template_fields)) begin
      errors++;
      $display("tb_ofe_tensor: template request dropped or changed before its grant");
    end
    if (!rst && !strip_start && tensor_held
        && (!tens_req || {tens_macro, tens_addr, tens_wdata} !== tensor_fields)) begin
      errors++;
      $display("tb_ofe_tensor: tensor request dropped or changed before its grant");
    end
    template_held <= !rst && tmpl_req && !tmpl_gnt;
    tensor_held <= !rst && tens_req && !tens_gnt;
    template_fields <= template_request;
    tensor_fields <= {tens_macro, tens_addr, tens_wdata};
  end

  // Row limits as the lanes would set them: pass R needs template rows R - 9 to R and tensor rows
  // R - 11 to R - 2, and the next pass starts once its rows are there
  int lane_pass;

  always @(posedge clk) begin
    if (rst || strip_start) begin
      lane_pass <= 0;
    end else if (lane_limits && $urandom_range(3) == 0
                 && lane_pass < int'(tmpl_rows_done) && lane_pass - 2 < int'(tens_rows_done)
                 && lane_pass < cases[current].rows + 10) begin
      lane_pass <= lane_pass + 1;
    end
  end

  always_comb begin
    if (lane_limits) begin
      tmpl_row_limit = 13'(lane_pass + 7);
      tens_row_limit = 13'(lane_pass + 5);
    end else begin
      tmpl_row_limit = 13'h1FFF;
      tens_row_limit = 13'h1FFF;
    end
  end

  task automatic run_strip(input int index, input int beat_chance, input int template_chance,
                           input int tensor_chance, input bit limits, input bit complete, output int cycles);
    current = index;
    beat_percent = beat_chance;
    template_percent = template_chance;
    tensor_percent = tensor_chance;
    lane_limits = limits;
    expected_template_row = 0;
    expected_template_word = 0;
    expected_tensor_row = 0;
    expected_tensor_word = 0;
    queue_beats(index);
    @(negedge clk);
    strip_start = 1'b1;
    strip_width = 7'(cases[index].width);
    level_rows = 12'(cases[index].rows);
    lambda = 16'(cases[index].lambda);
    @(negedge clk);
    strip_start = 1'b0;
    cycles = 0;
    while (busy && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    if (complete && (busy || expected_tensor_row != cases[index].rows || expected_template_row != cases[index].rows
        || beats.size() != 0 || int'(tmpl_rows_done) != cases[index].rows
        || int'(tens_rows_done) != cases[index].rows)) begin
      errors++;
      $display("tb_ofe_tensor: case %0d ended with %0d template and %0d tensor rows of %0d, %0d beats left",
               index, expected_template_row, expected_tensor_row, cases[index].rows, beats.size());
    end
    $display("tb_ofe_tensor: case %0d (width %0d, %0d rows, lambda %0d, grants %0d%% and %0d%%, beats %0d%%, %s) took %0d cycles",
             index, cases[index].width, cases[index].rows, cases[index].lambda, template_chance, tensor_chance,
             beat_chance, limits ? "lane limits" : "no limits", cycles);
  endtask

  string path;
  int cycles;
  int start_cycle;

  initial begin
    rst = 1'b1;
    strip_start = 1'b0;
    strip_width = '0;
    level_rows = '0;
    lambda = '0;
    beat_percent = 100;
    template_percent = 100;
    tensor_percent = 100;
    lane_limits = 1'b0;
    current = 0;
    read_pipe_valid = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_ofe_tensor: no +vectors= file given");
    end
    read_cases(path);
    $display("tb_ofe_tensor: %0d strips from the model", cases.size());
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Every case with open ports, then with random grants, beats and lane limits
    foreach (cases[index]) begin
      run_strip(index, 100, 100, 100, 1'b0, 1'b1, cycles);
    end
    foreach (cases[index]) begin
      run_strip(index, 60, 50, 40, 1'b1, 1'b1, cycles);
    end

    // Throughput with open ports: one row of tensors per 68 cycles
    current = 0;
    beat_percent = 100;
    template_percent = 100;
    tensor_percent = 100;
    lane_limits = 1'b0;
    fork
      run_strip(0, 100, 100, 100, 1'b0, 1'b1, cycles);
      begin
        wait (tens_rows_done == 13'd5);
        start_cycle = int'($time / 10);
        wait (tens_rows_done == 13'd15);
        start_cycle = int'($time / 10) - start_cycle;
      end
    join
    $display("tb_ofe_tensor: steady state %0d cycles for 10 rows of tensors", start_cycle);
    if (start_cycle > 680) begin
      errors++;
      $display("tb_ofe_tensor: slower than one row per 68 cycles");
    end

    // Reset in the middle of a strip, then a clean strip
    fork
      begin
        run_strip(8, 80, 70, 70, 1'b1, 1'b0, cycles);
      end
      begin
        repeat (400) @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        if (tbeat_ready || tmpl_req || tens_req) begin
          errors++;
          $display("tb_ofe_tensor: ready or request high during reset");
        end
        beats.delete();
        @(negedge clk);
        rst = 1'b0;
      end
    join
    run_strip(3, 80, 70, 70, 1'b1, 1'b1, cycles);

    $display("tb_ofe_tensor: %0d template and %0d tensor writes checked, %0d errors", template_writes,
             tensor_writes, errors);
    if (errors == 0 && tensor_writes > 0) begin
      $display("tb_ofe_tensor: PASS");
    end else begin
      $display("tb_ofe_tensor: FAIL");
    end
    $finish;
  end

endmodule
