// Tensor unit: template rows and gradients

module ofe_tensor_gradient (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         strip_start,
  input  logic [11:0]  level_rows,
  input  logic [119:0] tbeat_data,
  input  logic         tbeat_valid,
  output logic         tbeat_ready,
  input  logic [12:0]  row_limit,
  output logic         write_valid,
  output logic [11:0]  write_row,
  output logic [2:0]   write_word,
  output logic [255:0] write_data,
  input  logic         write_done,
  output logic         above_read_ready,
  output logic [11:0]  above_read_row,
  output logic [2:0]   above_read_word,
  input  logic         above_read_issue,
  input  logic         above_data_valid,
  input  logic [255:0] read_data,
  output logic         beats_done
);

  // A template row holds strip columns -1 to 70 as pixels 0 to 71. Pixels 1 to 64 form words 0 to 7,
  // pixels 0 and 65 are the edge columns for Ix, and the rest is padding.

  // Pair and row counters
  logic               active;
  logic [12:0]        pair;
  logic [2:0]         pair_beat;
  logic signed [13:0] pair_row;
  logic               pair_dropped;
  logic [11:0]        row;
  logic [2:0]         row_beats;
  logic [3:0]         row_words;
  logic               flushing;
  logic               flush_done;
  logic               take_beat;
  logic               beat_allowed;
  logic               make_word;

  assign pair_row = $signed({1'b0, pair}) - 14'sd34;
  assign pair_dropped = pair_row < 14'sd0 || pair_row >= $signed({2'b0, level_rows});
  assign beats_done = pair == 13'(level_rows) + 13'd47;

  // Beat b of a row may overwrite the staging half of beat b - 2 once these words are out
  always_comb begin
    case (row_beats)
      3'd2: beat_allowed = row_words >= 4'd2;
      3'd3: beat_allowed = row_words >= 4'd3;
      3'd4: beat_allowed = row_words >= 4'd5;
      3'd5: beat_allowed = row_words >= 4'd6;
      3'd6: beat_allowed = 1'b0;
      default: beat_allowed = 1'b1;
    endcase
  end

  assign tbeat_ready = !rst && active && !beats_done
                       && (pair_dropped || (pair_row == $signed({2'b0, row}) && beat_allowed));
  assign take_beat = tbeat_valid && tbeat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (strip_start) begin
      active <= 1'b1;
    end else if (beats_done && flush_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      pair <= 13'd0;
      pair_beat <= 3'd0;
    end else if (take_beat) begin
      pair_beat <= pair_beat == 3'd5 ? 3'd0 : pair_beat + 3'd1;
      pair <= pair + 13'(pair_beat == 3'd5);
    end
  end

  // Staging ring of 24 pixels, pixel p of the row in slot p mod 24
  logic [9:0] staging [24];
  logic       upper_half;

  assign upper_half = row_beats[0];

  for (genvar half = 0; half < 2; half++) begin : staging_halves
    logic       half_clock;
    logic [9:0] half_data [12];

    ofe_clock_gate gate (
      .clk(clk),
      .enable(take_beat && !pair_dropped && upper_half == 1'(half)),
      .scan_en(scan_en),
      .gclk(half_clock)
    );

    always_ff @(posedge half_clock) begin
      for (int pixel = 0; pixel < 12; pixel++) begin
        half_data[pixel] <= tbeat_data[10 * pixel +: 10];
      end
    end

    for (genvar pixel = 0; pixel < 12; pixel++) begin : pixels
      assign staging[12 * half + pixel] = half_data[pixel];
    end
  end

  // Word availability: beats needed for word w
  logic [2:0] beats_needed;
  logic       word_ready;

  always_comb begin
    case (row_words[2:0])
      3'd0: beats_needed = 3'd1;
      3'd1: beats_needed = 3'd2;
      3'd2: beats_needed = 3'd3;
      3'd3: beats_needed = 3'd3;
      3'd4: beats_needed = 3'd4;
      3'd5: beats_needed = 3'd5;
      3'd6: beats_needed = 3'd5;
      default: beats_needed = 3'd6;
    endcase
  end

  assign word_ready = flushing || (row_words != 4'd8 && row_beats >= beats_needed);

  // Incoming word: pixels 8w + 1 to 8w + 8, from slot 1, 9 or 17
  logic [1:0] word_third;
  logic [9:0] incoming [8];
  logic [9:0] incoming_left;
  logic [9:0] incoming_right;
  logic [9:0] head [8];
  logic [9:0] head_next;
  logic [9:0] current_left;
  logic [9:0] current_right;
  logic [9:0] left_saved;

  always_ff @(posedge clk) begin
    if (rst || strip_start || make_word && row_words[2:0] == 3'd7) begin
      word_third <= 2'd0;
    end else if (make_word) begin
      word_third <= word_third == 2'd2 ? 2'd0 : word_third + 2'd1;
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (flushing) begin
        incoming[pixel] = head[pixel];
      end else begin
        case (word_third)
          2'd0: incoming[pixel] = staging[1 + pixel];
          2'd1: incoming[pixel] = staging[9 + pixel];
          default: incoming[pixel] = staging[(17 + pixel) % 24];
        endcase
      end
    end
  end

  assign incoming_left = flushing ? current_left : staging[0];
  assign incoming_right = flushing ? current_right : staging[17];

  // Template row above the gradient row, read back from the SRAM one word ahead
  // Row g - 1 went to the SRAM with the gradients of row g - 1, so its T values come back with the
  // word. Row 0 has no row above and uses its own values, as the frame is clamped.
  logic       filling;
  logic       above_needed;
  logic       above_valid;
  logic       above_pending;
  logic [9:0] above_saved [8];
  logic [9:0] above [8];
  logic       above_clock;

  assign above_read_ready = active && !flush_done && above_needed && !above_valid && !above_pending;
  assign above_read_row = row - 12'd2;
  assign above_read_word = row_words[2:0];

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      above_needed <= 1'b0;
      above_valid <= 1'b0;
      above_pending <= 1'b0;
    end else begin
      if (make_word && row_words[2:0] == 3'd7 && !flushing) begin
        above_needed <= row != 12'd0;
      end
      if (above_read_issue) begin
        above_pending <= 1'b1;
      end
      if (above_data_valid) begin
        above_pending <= 1'b0;
        above_valid <= 1'b1;
      end else if (make_word) begin
        above_valid <= 1'b0;
      end
    end
  end

  ofe_clock_gate above_gate (
    .clk(clk),
    .enable(above_data_valid),
    .scan_en(scan_en),
    .gclk(above_clock)
  );

  always_ff @(posedge above_clock) begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      above_saved[pixel] <= read_data[32 * pixel +: 10];
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      above[pixel] = above_needed ? above_saved[pixel] : head[pixel];
    end
  end

  // Gradients of the head word of the current row
  logic [9:0]  window [10];
  logic [31:0] gradient_pixel [8];
  logic [10:0] gradient_x [8];
  logic [10:0] gradient_y [8];

  always_comb begin
    window[0] = row_words == 4'd0 ? current_left : left_saved;
    for (int pixel = 0; pixel < 8; pixel++) begin
      window[pixel + 1] = head[pixel];
    end
    window[9] = row_words[2:0] == 3'd7 ? current_right : head_next;
    for (int pixel = 0; pixel < 8; pixel++) begin
      gradient_x[pixel] = {1'b0, window[pixel + 2]} - {1'b0, window[pixel]};
      gradient_y[pixel] = {1'b0, incoming[pixel]} - {1'b0, above[pixel]};
      gradient_pixel[pixel] = {gradient_y[pixel], gradient_x[pixel], head[pixel]};
    end
  end

  // Word step: fill for row 0, write row y - 1 while row y arrives, then flush row Hn - 1
  // The row counter stays at Hn while the last row flushes, so the gradient row is always row - 1.
  logic [11:0] gradient_row;
  logic        write_free;
  logic        row_allowed;

  assign filling = row == 12'd0 && !flushing;
  assign gradient_row = row - 12'd1;
  assign write_free = !write_valid || write_done;
  assign row_allowed = {1'b0, gradient_row} < row_limit;
  assign make_word = active && !flush_done && word_ready
                     && (filling || (write_free && row_allowed && (!above_needed || above_valid)));

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      row <= 12'd0;
      row_beats <= 3'd0;
      row_words <= 4'd0;
      flushing <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (make_word && row_words[2:0] == 3'd7) begin
        row_words <= 4'd0;
        row_beats <= 3'd0;
        if (flushing) begin
          flushing <= 1'b0;
          flush_done <= 1'b1;
        end else begin
          row <= row + 12'd1;
          flushing <= row + 12'd1 == level_rows;
        end
      end else begin
        if (make_word) begin
          row_words <= row_words + 4'd1;
        end
        if (take_beat && !pair_dropped) begin
          row_beats <= row_beats + 3'd1;
        end
      end
    end
  end

  // Row buffer rotates by one word per step, so the head word is always word w
  // Each stage of the rotation holds the complement of the one before it, because the kit's
  // flip-flops have an inverting output only. Word 7 is held true, word 0 complemented.
  logic [9:0] current [8][8];
  logic       word_clock;

  ofe_clock_gate word_gate (
    .clk(clk),
    .enable(make_word),
    .scan_en(scan_en),
    .gclk(word_clock)
  );

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      head[pixel] = ~current[0][pixel];
    end
    head_next = current[1][0];
  end

  always_ff @(posedge word_clock) begin
    for (int word = 0; word < 7; word++) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        current[word][pixel] <= ~current[word + 1][pixel];
      end
    end
    current[7] <= incoming;
    left_saved <= head[7];
    if (row_words == 4'd0) begin
      current_left <= incoming_left;
    end
    if (row_words[2:0] == 3'd7) begin
      current_right <= incoming_right;
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      write_valid <= 1'b0;
    end else if (make_word && !filling) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  logic write_clock;

  ofe_clock_gate write_gate (
    .clk(clk),
    .enable(make_word && !filling),
    .scan_en(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_row <= gradient_row;
    write_word <= row_words[2:0];
    for (int pixel = 0; pixel < 8; pixel++) begin
      write_data[32 * pixel +: 32] <= gradient_pixel[pixel];
    end
  end

endmodule
