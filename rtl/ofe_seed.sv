// Seed unit

module ofe_seed (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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

  // Check the strip fields
  // Rows are computed at the full strip width, so the width is only checked.
  logic active;

`ifndef SYNTHESIS
  // The checks start once the synchronized reset of their clock domain has been high and stay off
  // while it is high or unknown, so an unknown or random start state gives no message before the
  // reset synchronizer acts.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  strip_aligned: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !strip_start || (strip_x0[5:0] == 6'd0 && strip_width[0] == 1'b0 && strip_width <= 7'd64));
  strip_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !strip_start || !active);
`endif

  // Strip state
  logic [11:0] row_count;
  logic [3:0]  strip_index;
  logic        last_word_taken;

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
  logic        take_beat;
  logic        release_buffer;
  logic [63:0] packet [3];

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
    end else if (release_buffer) begin
      buffer_full <= 1'b0;
    end
  end

  for (genvar part = 0; part < 3; part++) begin : packet_beats
    logic        beat_clock;
    logic [63:0] beat_data;

    ofe_clock_gate gate (
      .clk(clk),
      .enable(take_beat && beat == 2'(part)),
      .scan_en(scan_en),
      .gclk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat_data <= homog_data;
    end

    assign packet[part] = beat_data;
  end

  // Stop the pipeline while a finished word waits for the word before it to be taken
  // The unit computes one pixel every two cycles. W of a pixel is presented for both cycles of its
  // slot, from phase 0, and q follows LAG cycles later. The product with Xh takes the first of those
  // two cycles and the one with Yh the second.
  localparam int LAG = 4;

  logic advance;
  logic pipe_clock;
  logic phase;

  ofe_clock_gate pipe_gate (
    .clk(clk),
    .enable(advance || rst || strip_start),
    .scan_en(scan_en),
    .gclk(pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    if (rst || strip_start) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Form the start values of a row, one accumulator at a time
  // Strips start at a multiple of 64 columns, so column X is 64 x0[9:6] + x. The X and Y
  // accumulators hold h0 2^8 + h1 X and the rounding constant of rnd(h1 X, 8), so that Xh and Yh
  // are their bits 43:8. The constant is 2^7 - 1 for a negative h1, as h1 X is negative only then,
  // and either constant gives the same result at X = 0. W holds h0 + h1 X.
  logic               start_w;
  logic [63:0]        start_beat;
  logic signed [31:0] start_h0;
  logic signed [31:0] start_h1;
  logic signed [43:0] start_base;
  logic signed [43:0] start_value;

  assign start_h0 = start_beat[31:0];
  assign start_h1 = start_beat[63:32];
  assign start_base = start_w ? 44'(start_h0) : (44'(start_h0) <<< 8) + (start_h1 < 0 ? 44'sd127 : 44'sd128);
  assign start_value = start_base + ((44'(start_h1) * 44'($signed({1'b0, strip_index}))) <<< 6);

  // Load a row into W and step one pixel every slot
  // The events below leave out the stall, which stops their clocks, to keep the ready input off the
  // start-value path.
  logic       w_loaded;
  logic       w_taken;
  logic [5:0] w_x;
  logic       w_load;
  logic       w_step;

  assign w_load = phase && buffer_full && !w_taken && (!w_loaded || w_x == 6'd63);
  assign w_step = phase && w_loaded && w_x != 6'd63;

  always_ff @(posedge pipe_clock) begin
    if (rst || strip_start) begin
      w_loaded <= 1'b0;
      w_x <= 6'd0;
    end else if (w_load) begin
      w_loaded <= 1'b1;
      w_x <= 6'd0;
    end else if (w_step) begin
      w_x <= w_x + 6'd1;
    end else if (phase && w_x == 6'd63) begin
      w_loaded <= 1'b0;
    end
  end

  // Delay the W events to the X and Y accumulators
  logic [LAG:1] load_delay;
  logic [LAG:1] present_delay;
  logic         x_load;
  logic         y_load;

  always_ff @(posedge pipe_clock) begin
    if (rst || strip_start) begin
      load_delay <= '0;
      present_delay <= '0;
    end else begin
      load_delay <= {load_delay[LAG - 1:1], w_load};
      present_delay <= {present_delay[LAG - 1:1], w_loaded};
    end
  end

  assign x_load = load_delay[LAG - 1];
  assign y_load = load_delay[LAG];
  assign release_buffer = advance && y_load;

  always_ff @(posedge pipe_clock) begin
    if (rst || strip_start || y_load) begin
      w_taken <= 1'b0;
    end else if (w_load) begin
      w_taken <= 1'b1;
    end
  end

  assign start_w = !x_load && !y_load;
  assign start_beat = x_load ? packet[0] : y_load ? packet[1] : packet[2];

  // Hold W of the presented pixel
  logic               w_clock;
  logic               w_step_clock;
  logic signed [43:0] w_sum;
  logic signed [31:0] w_increment;

  ofe_clock_gate w_gate (
    .clk(clk),
    .enable(advance && (w_load || w_step)),
    .scan_en(scan_en),
    .gclk(w_clock)
  );

  ofe_clock_gate w_step_gate (
    .clk(clk),
    .enable(advance && w_load),
    .scan_en(scan_en),
    .gclk(w_step_clock)
  );

  always_ff @(posedge w_step_clock) begin
    w_increment <= $signed(packet[2][63:32]);
  end

  always_ff @(posedge w_clock) begin
    w_sum <= w_load ? start_value : w_sum + 44'(w_increment);
  end

  // Rotate the X and Y accumulators through one adder
  // The pair moves every cycle. The front is the multiplier's operand, Xh in phase 0 and Yh in
  // phase 1, and the back takes the front plus its step, so each steps once a slot. A row starts
  // by loading X and then Y into the back. The front holds its values complemented, because the
  // kit's flip-flops have an inverting output only.
  logic signed [43:0] back_sum;
  logic signed [31:0] back_step;
  logic [43:0]        front_sum_n;
  logic [31:0]        front_step_n;
  logic signed [43:0] front_sum;
  logic signed [31:0] front_step;

  assign front_sum = $signed(~front_sum_n);
  assign front_step = $signed(~front_step_n);

  always_ff @(posedge pipe_clock) begin
    front_sum_n <= ~back_sum;
    front_step_n <= ~back_step;
    if (x_load || y_load) begin
      back_sum <= start_value;
      back_step <= start_h1;
    end else begin
      back_sum <= front_sum + 44'(front_step);
      back_step <= front_step;
    end
  end

  // Clamp W to [0.5, 2) and round it to a mantissa in [1, 2) with 23 fraction bits (stage 1)
  logic [28:3] wh;
  logic [23:0] mantissa_bits;
  logic        mantissa_round;
  logic [24:0] mantissa_rounded;
  logic [23:0] m_1;
  logic        exponent_1;

  always_comb begin
    if (w_sum < 44'sd134217728) begin
      wh = 26'h1000000;
    end else if (w_sum > 44'sd536870911) begin
      wh = 26'h3FFFFFF;
    end else begin
      wh = w_sum[28:3];
    end
  end

  assign mantissa_bits = wh[28] ? wh[28:5] : wh[27:4];
  assign mantissa_round = wh[28] ? wh[4] : wh[3];
  assign mantissa_rounded = {1'b0, mantissa_bits} + 25'(mantissa_round);

  always_ff @(posedge pipe_clock) begin
    m_1 <= mantissa_rounded[24] ? 24'hFFFFFF : mantissa_rounded[23:0];
    exponent_1 <= !wh[28];
  end

  // Take the reciprocal, with e delayed beside it (stages 2 to 4)
  logic [23:0] q;
  logic [2:0]  exponent_delay;

  ofe_recip recip (
    .clk(pipe_clock),
    .m(m_1),
    .q(q)
  );

  always_ff @(posedge pipe_clock) begin
    exponent_delay <= {exponent_delay[1:0], exponent_1};
  end

  // Multiply Xh (phase 0) or Yh (phase 1) by both halves of q (stage 5)
  // Bits 11:0 of the low half's product only matter to the rounding of a negative product, as a
  // flag that they are not all zero. The negative of the pixel position (32 X for u, 32 y for v)
  // is formed here for the next stage.
  logic signed [35:0] operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [48:0] product_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         product_x;
  logic [11:0]        product_row;
  logic               product_valid;

  assign operand = front_sum[43:8];
  assign product_low = 49'(operand) * 49'($signed({1'b0, q[11:0]}));
  assign product_valid = present_delay[LAG];

  always_ff @(posedge pipe_clock) begin
    if (rst || strip_start) begin
      product_x <= 6'd0;
      product_row <= 12'd0;
    end else if (product_valid && phase) begin
      product_x <= product_x + 6'd1;
      product_row <= product_row + 12'(product_x == 6'd63);
    end
  end

  logic               valid_6;
  logic               exponent_6;
  logic               shift_6;
  logic               negative_6;
  logic               sticky_6;
  logic signed [48:0] high_6;
  logic signed [36:0] low_6;
  logic signed [17:0] position_6;

  always_ff @(posedge pipe_clock) begin
    if (rst || strip_start) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= product_valid;
    end
  end

  always_ff @(posedge pipe_clock) begin
    exponent_6 <= exponent_delay[2];
    shift_6 <= exponent_delay[2];
    negative_6 <= operand < 0;
    sticky_6 <= product_low[11:0] != '0;
    high_6 <= 49'(operand) * 49'($signed({1'b0, q[23:12]}));
    low_6 <= product_low[48:12];
    position_6 <= phase ? -$signed({1'b0, product_row, 5'd0})
                        : -$signed({3'b0, strip_index, product_x, 5'd0});
  end

  // Round by 38 - e bits, subtract the position and saturate (stage 6)
  // Counted from bit 12 of the product, the rounding adds 2^(25 - e), less one and plus the flag
  // for a negative product, and the position moves up by 26 - e bits. The rounding constant is
  // below 2^(26 - e), so the two fill separate bits of one operand. e is held twice, for the
  // operand and for the final shift, to halve the load on each copy.
  logic signed [49:0] offset;
  logic signed [49:0] total;
  logic signed [24:0] flow;
  logic [15:0]        pixel;

  always_comb begin
    if (exponent_6) begin
      offset = 50'($signed({position_6, negative_6 ? 25'h0FFFFFF : 25'h1000000}));
    end else begin
      offset = 50'($signed({position_6, negative_6 ? 26'h1FFFFFF : 26'h2000000}));
    end
  end

  assign total = 50'(high_6) + 50'(low_6) + offset + 50'(negative_6 && sticky_6);
  assign flow = shift_6 ? 25'(total >>> 25) : 25'(total >>> 26);
  assign pixel = flow > 25'sd32767 ? 16'h7FFF : flow < -25'sd32768 ? 16'h8000 : flow[15:0];

  // Assemble the word, u in phase 1 and v in phase 0
  logic [5:0]  write_x;
  logic [11:0] write_row;
  logic        write_v;
  logic        write_pixel;
  logic        word_start;
  logic        word_complete;

  assign write_v = !phase;
  assign write_pixel = valid_6 && advance;
  assign word_start = valid_6 && !write_v && write_x[2:0] == 3'd0;
  assign word_complete = write_pixel && write_v && write_x[2:0] == 3'd7;
  assign advance = !(word_start && word_valid && !word_ready);

  always_ff @(posedge pipe_clock) begin
    if (rst || strip_start) begin
      write_x <= 6'd0;
      write_row <= 12'd0;
    end else if (valid_6 && write_v) begin
      write_x <= write_x + 6'd1;
      write_row <= write_row + 12'(write_x == 6'd63);
    end
  end

  for (genvar half = 0; half < 16; half++) begin : word_halves
    logic        half_clock;
    logic [15:0] half_data;

    ofe_clock_gate gate (
      .clk(clk),
      .enable(write_pixel && write_x[2:0] == 3'(half / 2) && write_v == 1'(half % 2)),
      .scan_en(scan_en),
      .gclk(half_clock)
    );

    always_ff @(posedge half_clock) begin
      half_data <= pixel;
    end

    assign word_data[16 * half +: 16] = half_data;
  end

  // Hand the word out
  logic word_clock;

  ofe_clock_gate word_gate (
    .clk(clk),
    .enable(word_complete),
    .scan_en(scan_en),
    .gclk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_row <= write_row;
    word_index <= write_x[5:3];
  end

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      word_valid <= 1'b0;
    end else if (word_complete) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  assign last_word_taken = word_valid && word_ready && word_index == 3'd7 && word_row == row_count - 12'd1;

endmodule
