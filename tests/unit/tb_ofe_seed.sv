// Seed unit test

module tb_ofe_seed;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst;
  logic         scan_en = 1'b0;
  logic         strip_start;
  logic [9:0]   strip_x0;
  logic [6:0]   strip_width;
  logic [11:0]  strip_rows;
  logic [63:0]  homog_data;
  logic         homog_valid;
  logic         homog_ready;
  logic         word_valid;
  logic         word_ready;
  logic [11:0]  word_row;
  logic [2:0]   word_index;
  logic [255:0] word_data;
  logic         busy;

  ofe_seed dut (.*);

  // Cases from the model: x0, width, rows, then per row three beats and 64 flow pixels
  typedef struct {
    int          x0;
    int          width;
    int          rows;
    logic [63:0] beats [$];
    logic [31:0] flows [$];
  } strip_case_t;

  strip_case_t cases [$];
  int errors = 0;
  int words_checked = 0;

  task automatic read_cases(input string path);
    int file;
    int count;
    int values [3];
    logic [63:0] beat;
    logic [31:0] flow;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_ofe_seed: cannot open %s", path);
    end
    if ($fscanf(file, "%d", count) != 1) begin
      $fatal(1, "tb_ofe_seed: no case count in %s", path);
    end
    for (int index = 0; index < count; index++) begin
      strip_case_t entry;
      if ($fscanf(file, "%h %h %h", values[0], values[1], values[2]) != 3) begin
        $fatal(1, "tb_ofe_seed: bad case header %0d", index);
      end
      entry.x0 = values[0];
      entry.width = values[1];
      entry.rows = values[2];
      for (int row = 0; row < entry.rows; row++) begin
        for (int part = 0; part < 3; part++) begin
          if ($fscanf(file, "%h", beat) != 1) begin
            $fatal(1, "tb_ofe_seed: short beat list in case %0d", index);
          end
          entry.beats.push_back(beat);
        end
        for (int x = 0; x < 64; x++) begin
          if ($fscanf(file, "%h", flow) != 1) begin
            $fatal(1, "tb_ofe_seed: short flow list in case %0d", index);
          end
          entry.flows.push_back(flow);
        end
      end
      cases.push_back(entry);
    end
    $fclose(file);
  endtask

  // Stream drivers with a chance of idle cycles
  int valid_percent;
  int ready_percent;
  logic [63:0] pending_beats [$];

  always @(posedge clk) begin
    if (homog_valid && homog_ready) begin
      void'(pending_beats.pop_front());
    end
  end

  always @(negedge clk) begin
    homog_valid <= pending_beats.size() > 0 && $urandom_range(99) < valid_percent;
    homog_data <= pending_beats.size() > 0 ? pending_beats[0] : 64'hx;
    word_ready <= $urandom_range(99) < ready_percent;
  end

  // Check every word against the model
  int current_case;
  int expected_row;
  int expected_index;

  always @(posedge clk) begin
    if (!rst && word_valid && word_ready) begin
      if (int'(word_row) != expected_row || int'(word_index) != expected_index) begin
        errors++;
        $display("tb_ofe_seed: word row %0d index %0d, expected row %0d index %0d", word_row,
                 word_index, expected_row, expected_index);
      end else begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          int x;
          x = 8 * expected_index + pixel;
          if (x < cases[current_case].width
              && word_data[32 * pixel +: 32] !== cases[current_case].flows[64 * expected_row + x]) begin
            errors++;
            if (errors <= 10) begin
              $display("tb_ofe_seed: case %0d row %0d column %0d flow %h, expected %h", current_case,
                       expected_row, x, word_data[32 * pixel +: 32],
                       cases[current_case].flows[64 * expected_row + x]);
            end
          end
        end
      end
      words_checked++;
      expected_index = (expected_index + 1) % 8;
      expected_row += expected_index == 0 ? 1 : 0;
    end
  end

  // Check that a word is held until it is taken
  logic         held_valid = 1'b0;
  logic [11:0]  held_row;
  logic [2:0]   held_index;
  logic [255:0] held_data;

  always @(posedge clk) begin
    if (!rst && held_valid && (!word_valid || word_row !== held_row || word_index !== held_index
                               || word_data !== held_data)) begin
      errors++;
      $display("tb_ofe_seed: word row %0d index %0d changed before it was taken", held_row, held_index);
    end
    held_valid <= !rst && word_valid && !word_ready;
    held_row <= word_row;
    held_index <= word_index;
    held_data <= word_data;
  end

  // Check that no packet is taken outside a strip
  always @(posedge clk) begin
    if (homog_ready && !busy) begin
      errors++;
      $display("tb_ofe_seed: homog_ready high with no strip active");
    end
  end

  task automatic start_strip(input int index);
    current_case = index;
    expected_row = 0;
    expected_index = 0;
    foreach (cases[index].beats[beat]) begin
      pending_beats.push_back(cases[index].beats[beat]);
    end
    @(negedge clk);
    strip_start = 1'b1;
    strip_x0 = 10'(cases[index].x0);
    strip_width = 7'(cases[index].width);
    strip_rows = 12'(cases[index].rows);
    @(negedge clk);
    strip_start = 1'b0;
    strip_x0 = 'x;
    strip_width = 'x;
    strip_rows = 'x;
  endtask

  task automatic run_strip(input int index, input int valid_chance, input int ready_chance);
    int cycles;
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    start_strip(index);
    cycles = 0;
    while (busy && cycles < 100000) begin
      @(negedge clk);
      cycles++;
    end
    if (busy || expected_row != cases[index].rows || pending_beats.size() != 0) begin
      errors++;
      $display("tb_ofe_seed: case %0d ended at row %0d of %0d with %0d beats left", index,
               expected_row, cases[index].rows, pending_beats.size());
    end
    $display("tb_ofe_seed: case %0d (x0 %0d, width %0d, %0d rows, valid %0d%%, ready %0d%%) took %0d cycles",
             index, cases[index].x0, cases[index].width, cases[index].rows, valid_chance, ready_chance, cycles);
  endtask

  string path;
  int start_cycle;
  int rows_seen;

  initial begin
    rst = 1'b1;
    strip_start = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_ofe_seed: no +vectors= file given");
    end
    read_cases(path);
    $display("tb_ofe_seed: %0d strips from the model", cases.size());
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Every case with full streams, then with random stalls on both sides
    foreach (cases[index]) begin
      run_strip(index, 100, 100);
    end
    foreach (cases[index]) begin
      run_strip(index, 40, 30);
    end

    // Throughput with both streams keeping up: one pixel every two cycles, one row per 128 cycles
    valid_percent = 100;
    ready_percent = 100;
    start_strip(0);
    wait (expected_row == 1);
    start_cycle = $time / 10;
    rows_seen = expected_row;
    wait (expected_row == cases[0].rows);
    $display("tb_ofe_seed: steady state %0d cycles a row",
             ($time / 10 - start_cycle) / (cases[0].rows - rows_seen));
    if (($time / 10 - start_cycle) > 128 * (cases[0].rows - rows_seen)) begin
      errors++;
      $display("tb_ofe_seed: slower than one row per 128 cycles");
    end
    wait (!busy);

    // Reset in the middle of a strip, then a clean strip
    valid_percent = 70;
    ready_percent = 70;
    start_strip(2);
    repeat (150) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (homog_ready) begin
      errors++;
      $display("tb_ofe_seed: homog_ready high during reset");
    end
    pending_beats.delete();
    repeat (2) @(negedge clk);
    rst = 1'b0;
    if (busy || word_valid) begin
      errors++;
      $display("tb_ofe_seed: busy or word_valid after reset");
    end
    run_strip(3, 70, 70);

    $display("tb_ofe_seed: %0d words checked, %0d errors", words_checked, errors);
    if (errors == 0 && words_checked > 0) begin
      $display("tb_ofe_seed: PASS");
    end else begin
      $display("tb_ofe_seed: FAIL");
    end
    $finish;
  end

endmodule
