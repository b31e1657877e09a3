// Seed unit

module ofe_seed (
  input  logic         clk,
  input  logic         rst,
  input  logic         strip_start,
  input  logic [9:0]   strip_x0,
  input  logic [6:0]   strip_width,
  input  logic [11:0]  strip_rows,
  input  logic [63:0]  homog_data,
  input  logic         homog_valid,
  output logic         homog_ready,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [11:0]  word_row,
  output logic [2:0]   word_index,
  output logic [255:0] word_data,
  output logic         busy
);

  logic advance;
  logic active;
  logic [11:0] row_count;
  logic [3:0]  strip_index;

  // Check the strip fields
  // Rows are computed at the full strip width, so the width is only checked.
  strip_aligned: assert property (@(posedge clk) disable iff (rst)
    !strip_start || (strip_x0[5:0] == 6'd0 && strip_width[0] == 1'b0 && strip_width <= 7'd64));
  strip_idle: assert property (@(posedge clk) disable iff (rst) !strip_start || !active);

  // Strip state
  logic last_word_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (strip_start) begin
      active <= strip_rows != 12'd0;
    end else if (last_word_taken) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_start) begin
      row_count <= strip_rows;
      strip_index <= strip_x0[9:6];
    end
  end

  assign busy = active;

  // Packet buffer, filled one row ahead
  logic [1:0]  beat;
  logic        buffer_full;
  logic [11:0] rows_received;
  logic [31:0] buffer_hx0;
  logic [31:0] buffer_hx1;
  logic [31:0] buffer_hy0;
  logic [31:0] buffer_hy1;
  logic [31:0] buffer_hw0;
  logic [31:0] buffer_hw1;
  logic        take_beat;
  logic        load_row;

  assign homog_ready = !rst && active && !buffer_full && rows_received != row_count;
  assign take_beat = homog_valid && homog_ready;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      beat <= 2'd0;
      buffer_full <= 1'b0;
      rows_received <= 12'd0;
    end else if (take_beat) begin
      beat <= beat == 2'd2 ? 2'd0 : beat + 2'd1;
      buffer_full <= beat == 2'd2;
      rows_received <= rows_received + 12'(beat == 2'd2);
    end else if (load_row) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat && beat == 2'd0) begin
      buffer_hx0 <= homog_data[31:0];
      buffer_hx1 <= homog_data[63:32];
    end
    if (take_beat && beat == 2'd1) begin
      buffer_hy0 <= homog_data[31:0];
      buffer_hy1 <= homog_data[63:32];
    end
    if (take_beat && beat == 2'd2) begin
      buffer_hw0 <= homog_data[31:0];
      buffer_hw1 <= homog_data[63:32];
    end
  end

  // Pixel issue
  // Strips start at a multiple of 64 columns, so column X = 64 * x0[9:6] + x. Each accumulator
  // holds h0 * 2^8 + h1 * X (h0 + h1 * X for W) of the next pixel and steps by h1.
  logic               row_loaded;
  logic [5:0]         issue_x;
  logic               issue;
  logic               issue_last;
  logic signed [31:0] step_x;
  logic signed [31:0] step_y;
  logic signed [31:0] step_w;
  logic signed [43:0] sum_x;
  logic signed [43:0] sum_y;
  logic signed [43:0] sum_w;
  logic signed [43:0] start_x;
  logic signed [43:0] start_y;
  logic signed [43:0] start_w;
  logic signed [4:0]  strip_multiple;

  assign issue = row_loaded && advance;
  assign issue_last = issue && issue_x == 6'd63;
  assign load_row = buffer_full && (!row_loaded || issue_last);
  assign strip_multiple = $signed({1'b0, strip_index});

  assign start_x = (44'(signed'(buffer_hx0)) <<< 8) + ((44'(signed'(buffer_hx1)) * 44'(strip_multiple)) <<< 6);
  assign start_y = (44'(signed'(buffer_hy0)) <<< 8) + ((44'(signed'(buffer_hy1)) * 44'(strip_multiple)) <<< 6);
  assign start_w = 44'(signed'(buffer_hw0)) + ((44'(signed'(buffer_hw1)) * 44'(strip_multiple)) <<< 6);

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      row_loaded <= 1'b0;
      issue_x <= 6'd0;
    end else begin
      if (issue) begin
        issue_x <= issue_x + 6'd1;
      end
      if (load_row) begin
        row_loaded <= 1'b1;
      end else if (issue_last) begin
        row_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_row) begin
      step_x <= buffer_hx1;
      step_y <= buffer_hy1;
      step_w <= buffer_hw1;
      sum_x <= start_x;
      sum_y <= start_y;
      sum_w <= start_w;
    end else if (issue) begin
      sum_x <= sum_x + 44'(step_x);
      sum_y <= sum_y + 44'(step_y);
      sum_w <= sum_w + 44'(step_w);
    end
  end

  // Form Xh and Yh with 20 fraction bits, clamp W to [0.5, 2) (stage 1)
  // rnd(h1 * X, 8) is (h1 * X + 127 + nonnegative) >> 8, and h1 * X is negative only if h1 is. For
  // X = 0 either constant gives the same result.
  logic               round_up_x;
  logic               round_up_y;
  logic               valid_1;
  logic signed [35:0] xh_1;
  logic signed [35:0] yh_1;
  logic [28:3]        wh_1;

  assign round_up_x = !step_x[31];
  assign round_up_y = !step_y[31];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      xh_1 <= 36'((sum_x + (round_up_x ? 44'sd128 : 44'sd127)) >>> 8);
      yh_1 <= 36'((sum_y + (round_up_y ? 44'sd128 : 44'sd127)) >>> 8);
      if (sum_w < 44'sd134217728) begin
        wh_1 <= 26'h1000000;
      end else if (sum_w > 44'sd536870911) begin
        wh_1 <= 26'h3FFFFFF;
      end else begin
        wh_1 <= sum_w[28:3];
      end
    end
  end

  // Normalize W to a mantissa in [1, 2) with 23 fraction bits (stage 2)
  logic [23:0]        mantissa_bits;
  logic               mantissa_round;
  logic [24:0]        mantissa_rounded;
  logic               valid_2;
  logic               exponent_2;
  logic [23:0]        m_2;
  logic signed [35:0] xh_2;
  logic signed [35:0] yh_2;

  assign mantissa_bits = wh_1[28] ? wh_1[28:5] : wh_1[27:4];
  assign mantissa_round = wh_1[28] ? wh_1[4] : wh_1[3];
  assign mantissa_rounded = {1'b0, mantissa_bits} + 25'(mantissa_round);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      exponent_2 <= !wh_1[28];
      m_2 <= mantissa_rounded[24] ? 24'hFFFFFF : mantissa_rounded[23:0];
      xh_2 <= xh_1;
      yh_2 <= yh_1;
    end
  end

  // Take the reciprocal, with Xh, Yh and e delayed beside it (stages 3 to 5)
  logic [23:0]        q_5;
  logic [2:0]         valid_delay;
  logic [2:0]         exponent_delay;
  logic signed [35:0] xh_delay [3];
  logic signed [35:0] yh_delay [3];

  ofe_recip recip (
    .clk(clk),
    .enable(advance),
    .m(m_2),
    .q(q_5)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= 3'd0;
    end else if (advance) begin
      valid_delay <= {valid_delay[1:0], valid_2};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      exponent_delay <= {exponent_delay[1:0], exponent_2};
      xh_delay[0] <= xh_2;
      yh_delay[0] <= yh_2;
      for (int stage = 1; stage < 3; stage++) begin
        xh_delay[stage] <= xh_delay[stage - 1];
        yh_delay[stage] <= yh_delay[stage - 1];
      end
    end
  end

  // Multiply Xh and Yh by each byte of q (stage 6)
  logic               valid_6;
  logic               exponent_6;
  logic               negative_x_6;
  logic               negative_y_6;
  logic signed [44:0] product_x [3];
  logic signed [44:0] product_y [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_6 <= 1'b0;
    end else if (advance) begin
      valid_6 <= valid_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      exponent_6 <= exponent_delay[2];
      negative_x_6 <= xh_delay[2][35];
      negative_y_6 <= yh_delay[2][35];
      for (int part = 0; part < 3; part++) begin
        product_x[part] <= 45'(xh_delay[2]) * 45'($signed({1'b0, q_5[8 * part +: 8]}));
        product_y[part] <= 45'(yh_delay[2]) * 45'($signed({1'b0, q_5[8 * part +: 8]}));
      end
    end
  end

  // Round Xh q and Yh q by 38 - e bits (stage 7)
  // q is never zero, so the product has the sign of Xh.
  logic signed [60:0] rounding_x;
  logic signed [60:0] rounding_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [60:0] total_x;
  logic signed [60:0] total_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               valid_7;
  logic signed [23:0] flow_x_7;
  logic signed [23:0] flow_y_7;

  assign rounding_x = exponent_6 ? (negative_x_6 ? 61'sd68719476735 : 61'sd68719476736)
                                 : (negative_x_6 ? 61'sd137438953471 : 61'sd137438953472);
  assign rounding_y = exponent_6 ? (negative_y_6 ? 61'sd68719476735 : 61'sd68719476736)
                                 : (negative_y_6 ? 61'sd137438953471 : 61'sd137438953472);
  assign total_x = (61'(product_x[2]) <<< 16) + (61'(product_x[1]) <<< 8) + 61'(product_x[0]) + rounding_x;
  assign total_y = (61'(product_y[2]) <<< 16) + (61'(product_y[1]) <<< 8) + 61'(product_y[0]) + rounding_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_7 <= 1'b0;
    end else if (advance) begin
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      flow_x_7 <= exponent_6 ? total_x[60:37] : 24'($signed(total_x[60:38]));
      flow_y_7 <= exponent_6 ? total_y[60:37] : 24'($signed(total_y[60:38]));
    end
  end

  // Subtract the pixel position, saturate and assemble the word (stage 8)
  logic [5:0]         assembly_x;
  logic [11:0]        assembly_row;
  logic               assembly_full;
  logic [255:0]       assembly_data;
  logic signed [25:0] flow_u;
  logic signed [25:0] flow_v;
  logic [15:0]        pixel_u;
  logic [15:0]        pixel_v;
  logic               write_pixel;
  logic               word_complete;
  logic               output_free;

  assign flow_u = 26'(flow_x_7) - 26'($signed({1'b0, strip_index, assembly_x, 5'd0}));
  assign flow_v = 26'(flow_y_7) - 26'($signed({1'b0, assembly_row, 5'd0}));
  assign pixel_u = flow_u > 26'sd32767 ? 16'h7FFF : flow_u < -26'sd32768 ? 16'h8000 : flow_u[15:0];
  assign pixel_v = flow_v > 26'sd32767 ? 16'h7FFF : flow_v < -26'sd32768 ? 16'h8000 : flow_v[15:0];

  assign write_pixel = valid_7 && advance;
  assign word_complete = write_pixel && assembly_x[2:0] == 3'd7;
  assign output_free = !word_valid || word_ready;
  assign advance = !assembly_full;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      assembly_x <= 6'd0;
      assembly_row <= 12'd0;
      assembly_full <= 1'b0;
    end else begin
      if (write_pixel) begin
        assembly_x <= assembly_x + 6'd1;
        assembly_row <= assembly_row + 12'(assembly_x == 6'd63);
      end
      if (word_complete && !output_free) begin
        assembly_full <= 1'b1;
      end else if (assembly_full && output_free) begin
        assembly_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pixel) begin
      assembly_data[32 * assembly_x[2:0] +: 32] <= {pixel_v, pixel_u};
    end
  end

  // Output word
  logic [255:0] complete_word;

  always_comb begin
    complete_word = assembly_data;
    complete_word[255:224] = {pixel_v, pixel_u};
  end

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      word_valid <= 1'b0;
    end else if (word_complete && output_free) begin
      word_valid <= 1'b1;
    end else if (assembly_full && output_free) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete && output_free) begin
      word_data <= complete_word;
      word_row <= assembly_row;
      word_index <= assembly_x[5:3];
    end else if (assembly_full && output_free) begin
      word_data <= assembly_data;
      word_row <= assembly_row - 12'(assembly_x == 6'd0);
      word_index <= assembly_x[5:3] - 3'd1;
    end
  end

  assign last_word_taken = word_valid && word_ready && word_index == 3'd7 && word_row == row_count - 12'd1;

endmodule
