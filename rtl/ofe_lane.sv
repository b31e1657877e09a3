// Solver lane

module ofe_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               pass_start,
  input  logic signed [13:0] row_y,
  input  logic        [12:0] level_rows,
  input  logic         [6:0] strip_width,
  input  logic        [11:0] strip_x0,
  input  logic signed [12:0] dx,
  input  logic signed [12:0] dy,
  input  logic         [3:0] reach,
  input  logic         [4:0] rf_base,

  input  logic               pixel_valid,
  input  logic               pixel_iteration,
  input  logic         [6:0] pixel_x,
  input  logic        [31:0] flow_in,

  output logic         [3:0] rf_row,
  output logic         [4:0] rf_slot,
  input  logic        [39:0] rf_quad,

  input  logic        [31:0] tmpl_in,
  input  logic        [63:0] tens_in,
  input  logic        [31:0] old_flow_in,

  output logic               upd_valid,
  output logic               upd_iteration,
  output logic         [5:0] upd_x,
  output logic        [31:0] upd_flow,
  output logic               upd_sat,
  output logic               reach_miss
);

  localparam int SETS = 4 / LANES;
  localparam int ROW_STEP = 3 * LANES;
  localparam int WINDOW_ROW = 11 - 3 * LANE;
  localparam int TAP_SPACING = 64;

  // The strip origin cancels out of the slot and the reach check (ix - X = u >> 5), so strip_x0 is unused.
  logic unused_strip_x0;
  assign unused_strip_x0 = ^strip_x0;

  // Pipeline control, stage n is valid in cycle t0 + n
  logic [14:1] valid;
  logic [14:1] iteration;
  logic  [6:0] column [1:14];
  logic  [8:3] product_ok;
  logic  [9:2] strip_column;
  logic  [3:0] row_mask [2:9];  // bit n for window row n + 1
  logic [14:2] update_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:1], pixel_valid};
    end
  end

  always_ff @(posedge clk) begin
    column[1] <= pixel_x;
    for (int stage = 2; stage <= 14; stage++) begin
      column[stage] <= column[stage - 1];
    end
  end

  if (SETS > 1) begin : iteration_select
    always_ff @(posedge clk) begin
      iteration <= {iteration[13:1], pixel_iteration};
    end
  end else begin : single_iteration
    logic unused_iteration;
    assign iteration = '0;
    assign unused_iteration = pixel_iteration ^ (^iteration);
  end

  // Pass parameters
  logic               pass_load;
  logic signed [14:0] pass_row;
  logic        [12:0] pass_rows;
  logic         [6:0] pass_width;
  logic signed [13:0] pass_x_low;
  logic signed [13:0] pass_x_high;
  logic signed [13:0] pass_y_low;
  logic signed [13:0] pass_y_high;
  logic         [4:0] pass_slot_base;
  logic         [3:0] pass_row_base;

  assign pass_load = pixel_valid & pass_start;

  always_ff @(posedge clk) begin
    if (pass_load) begin
      pass_row <= 15'(row_y);
      pass_rows <= level_rows;
      pass_width <= strip_width;
      pass_x_low <= 14'(dx) - 14'(reach);
      pass_x_high <= 14'(dx) + 14'(reach);
      pass_y_low <= 14'(dy) - 14'sd2;
      pass_y_high <= 14'(dy) + 14'sd2;
      pass_slot_base <= rf_base + 5'(reach) - dx[4:0];
      pass_row_base <= 4'(WINDOW_ROW) - dy[3:0];
    end
  end

  // Pass before, whose columns 62 and 63 are completed in slots 0 and 1 with two lanes when the next
  // pass follows at 128 cycles. A longer pass has its own drain slots (x = 64 and 65), and the next
  // pass then leaves those columns alone, so that no pixel is updated twice.
  logic drain_ok;

  if (SETS > 1) begin : merged_drain
    logic               pass_seen;
    logic               own_drain;
    logic               previous_valid;
    logic signed [14:0] previous_row;
    logic        [12:0] previous_rows;
    logic         [6:0] previous_width;
    logic signed [14:0] update_row;
    logic         [7:0] drain_column;

    always_ff @(posedge clk) begin
      if (rst) begin
        pass_seen <= 1'b0;
        own_drain <= 1'b0;
        previous_valid <= 1'b0;
      end else if (pass_load) begin
        pass_seen <= 1'b1;
        own_drain <= 1'b0;
        previous_valid <= pass_seen && !own_drain;
      end else if (pixel_valid && pixel_x[6]) begin
        own_drain <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (pass_load) begin
        previous_row <= pass_row;
        previous_rows <= pass_rows;
        previous_width <= pass_width;
      end
    end

    assign update_row = previous_row - (iteration[1] ? 15'(ROW_STEP) : 15'd0) - 15'd2;
    assign drain_column = {1'b0, column[1]} + 8'd62;
    assign drain_ok = previous_valid && (drain_column < {1'b0, previous_width}) && (update_row >= 15'sd0) && (update_row < $signed({2'b00, previous_rows}));
  end else begin : explicit_drain
    assign drain_ok = 1'b0;
  end

  // Register-file address, presented in cycle t0 + 1
  // The first pixel of a pass takes its constants straight from the inputs, so each branch is one adder.
  logic [3:0] row_offset;
  logic [4:0] slot_next;
  logic [3:0] row_next;

  assign row_offset = (SETS == 1 || !pixel_iteration) ? 4'd0 : 4'(ROW_STEP);

  always_comb begin
    if (pass_load) begin
      slot_next = rf_base + 5'(reach) - dx[4:0] + flow_in[9:5];
      row_next = 4'(WINDOW_ROW) - dy[3:0] + flow_in[24:21] - row_offset;
    end else begin
      slot_next = pass_slot_base + pixel_x[4:0] + flow_in[9:5];
      row_next = pass_row_base + flow_in[24:21] - row_offset;
    end
  end

  logic [15:0] sample_u;
  logic [15:0] sample_v;

  always_ff @(posedge clk) begin
    rf_slot <= slot_next;
    rf_row <= row_next;
    sample_u <= flow_in[15:0];
    sample_v <= flow_in[31:16];
  end

  // Reach check and strip and frame flags
  logic signed [13:0] whole_x;
  logic signed [13:0] whole_y;
  logic signed [14:0] sample_row;
  logic signed [14:0] frame_rows;
  logic         [4:0] row_in_frame;
  logic         [7:0] column_wide;

  assign whole_x = 14'($signed(sample_u[15:5]));
  assign whole_y = 14'($signed(sample_v[15:5]));
  assign sample_row = pass_row - (iteration[1] ? 15'(ROW_STEP) : 15'd0);
  assign frame_rows = $signed({2'b00, pass_rows});
  assign column_wide = {1'b0, column[1]};

  always_comb begin
    for (int offset = 0; offset <= 4; offset++) begin
      row_in_frame[offset] = (sample_row >= 15'(offset)) && (sample_row < frame_rows + 15'(offset));
    end
  end

  logic       reach_hit;
  logic       pixel_inside;
  logic [4:0] fraction_x;
  logic [4:0] fraction_y;

  always_ff @(posedge clk) begin
    reach_hit <= (whole_x >= pass_x_low) && (whole_x <= pass_x_high) && (whole_y >= pass_y_low) && (whole_y <= pass_y_high);
    pixel_inside <= (column[1] < pass_width) && row_in_frame[0];
    strip_column[2] <= column[1] < pass_width;
    if (column_wide >= 8'd2) begin
      update_ok[2] <= (column_wide < {1'b0, pass_width} + 8'd2) && row_in_frame[2];
    end else begin
      update_ok[2] <= drain_ok;
    end
    fraction_x <= sample_u[4:0];
    fraction_y <= sample_v[4:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reach_miss <= 1'b0;
    end else begin
      reach_miss <= valid[2] && pixel_inside && !reach_hit;
    end
  end

  always_ff @(posedge clk) begin
    product_ok[3] <= pixel_inside && reach_hit;
    product_ok[8:4] <= product_ok[7:3];
    strip_column[9:3] <= strip_column[8:2];
    update_ok[14:3] <= update_ok[13:2];
    row_mask[2] <= row_in_frame[4:1];
    for (int stage = 3; stage <= 9; stage++) begin
      row_mask[stage] <= row_mask[stage - 1];
    end
  end

  // Bilinear weights
  logic [5:0] weight_x0 [3:4];
  logic [5:0] weight_x1 [3:4];
  logic [5:0] weight_y0 [3:5];
  logic [5:0] weight_y1 [3:5];

  always_ff @(posedge clk) begin
    weight_x0[3] <= 6'd32 - 6'(fraction_x);
    weight_x1[3] <= 6'(fraction_x);
    weight_y0[3] <= 6'd32 - 6'(fraction_y);
    weight_y1[3] <= 6'(fraction_y);
    weight_x0[4] <= weight_x0[3];
    weight_x1[4] <= weight_x1[3];
    weight_y0[4] <= weight_y0[3];
    weight_y1[4] <= weight_y1[3];
    weight_y0[5] <= weight_y0[4];
    weight_y1[5] <= weight_y1[4];
  end

  // Horizontal then vertical interpolation
  logic  [9:0] pixel_00;
  logic  [9:0] pixel_10;
  logic  [9:0] pixel_01;
  logic  [9:0] pixel_11;
  logic [14:0] warp_top;
  logic [14:0] warp_bottom;
  logic  [9:0] warp_value;

  assign {pixel_11, pixel_01, pixel_10, pixel_00} = rf_quad;

  always_ff @(posedge clk) begin
    warp_top <= pixel_00 * weight_x0[4] + pixel_10 * weight_x1[4];
    warp_bottom <= pixel_01 * weight_x0[4] + pixel_11 * weight_x1[4];
    warp_value <= 10'((warp_top * weight_y0[5] + warp_bottom * weight_y1[5] + 20'd512) >> 10);
  end

  // Residual and gradient products
  logic signed [10:0] residual;
  logic signed [10:0] gradient_x;
  logic signed [10:0] gradient_y;
  logic signed [20:0] product_x_full;
  logic signed [20:0] product_y_full;
  logic        [29:0] product;

  function automatic logic [14:0] narrow_product(input logic signed [20:0] value);
    logic signed [21:0] rounded;
    rounded = $signed(22'(value) + 22'd31 + 22'(!value[20])) >>> 6;
    if (rounded > 22'sd16383) begin
      return 15'h3fff;
    end else if (rounded < -22'sd16384) begin
      return 15'h4000;
    end else begin
      return rounded[14:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    residual <= 11'(warp_value) - 11'(tmpl_in[9:0]);
    gradient_x <= tmpl_in[20:10];
    gradient_y <= tmpl_in[31:21];
    product_x_full <= gradient_x * residual;
    product_y_full <= gradient_y * residual;
    if (product_ok[8]) begin
      product <= {narrow_product(product_y_full), narrow_product(product_x_full)};
    end else begin
      product <= '0;
    end
  end

  // Product rows, one shift per product slot
  logic [29:0] tap [SETS][1:4];

  for (genvar set = 0; set < SETS; set++) begin : line_buffers
    logic        shift_enable;
    logic        line_clock;
    logic [29:0] line [TAP_SPACING * 4];

    assign shift_enable = valid[9] && !column[9][6] && (SETS == 1 || iteration[9] == 1'(set));

    ofe_clock_gate u_gate (
      .clk     (clk),
      .enable  (shift_enable),
      .scan_en (scan_en),
      .gclk    (line_clock)
    );

    // Each stage holds the complement of the stage before it, because the kit's flip-flop has an
    // inverted output only. The chain then needs no inverters, and every tap is an even number of
    // inversions from the product.
    always_ff @(posedge line_clock) begin
      line[0] <= ~product;
      for (int position = 1; position < TAP_SPACING * 4; position++) begin
        line[position] <= ~line[position - 1];
      end
    end

    for (genvar row = 1; row <= 4; row++) begin : taps
      assign tap[set][row] = line[TAP_SPACING * row - 1];
    end
  end

  // Vertical 5-sum, zero outside the strip and the frame
  logic        [29:0] row_product [1:4];
  logic signed [17:0] vertical_x_sum;
  logic signed [17:0] vertical_y_sum;
  logic signed [17:0] vertical_x;
  logic signed [17:0] vertical_y;

  always_comb begin
    for (int row = 1; row <= 4; row++) begin
      if (row_mask[9][row - 1]) begin
        row_product[row] = tap[SETS == 1 ? 0 : int'(iteration[9])][row];
      end else begin
        row_product[row] = '0;
      end
    end
    vertical_x_sum = 18'($signed(product[14:0]));
    vertical_y_sum = 18'($signed(product[29:15]));
    for (int row = 1; row <= 4; row++) begin
      vertical_x_sum = vertical_x_sum + 18'($signed(row_product[row][14:0]));
      vertical_y_sum = vertical_y_sum + 18'($signed(row_product[row][29:15]));
    end
  end

  always_ff @(posedge clk) begin
    if (strip_column[9]) begin
      vertical_x <= vertical_x_sum;
      vertical_y <= vertical_y_sum;
    end else begin
      vertical_x <= '0;
      vertical_y <= '0;
    end
  end

  // Horizontal 5-sum over columns x-4..x of the update's own pass
  logic         [4:0] window_use;
  logic signed [17:0] history_x [SETS][1:4];
  logic signed [17:0] history_y [SETS][1:4];
  logic signed [17:0] window_x [0:4];
  logic signed [17:0] window_y [0:4];
  logic signed [19:0] sum_x;
  logic signed [19:0] sum_y;
  logic signed [19:0] negative_x;
  logic signed [19:0] negative_y;

  // Slots 0 and 1 have no update of their own pass. With two lanes they complete columns 62 and 63 of
  // the pass before, from its columns 60 to 63.
  always_comb begin
    window_use[0] = column[10] >= 7'd2;
    for (int offset = 1; offset <= 4; offset++) begin
      if (column[10] >= 7'd2) begin
        window_use[offset] = column[10] >= 7'(offset);
      end else begin
        window_use[offset] = column[10] < 7'(offset);
      end
    end
  end

  always_comb begin
    window_x[0] = window_use[0] ? vertical_x : '0;
    window_y[0] = window_use[0] ? vertical_y : '0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (window_use[offset]) begin
        window_x[offset] = history_x[SETS == 1 ? 0 : int'(iteration[10])][offset];
        window_y[offset] = history_y[SETS == 1 ? 0 : int'(iteration[10])][offset];
      end else begin
        window_x[offset] = '0;
        window_y[offset] = '0;
      end
    end
    sum_x = 20'(window_x[0]) + 20'(window_x[1]) + 20'(window_x[2]) + 20'(window_x[3]) + 20'(window_x[4]);
    sum_y = 20'(window_y[0]) + 20'(window_y[1]) + 20'(window_y[2]) + 20'(window_y[3]) + 20'(window_y[4]);
  end

  for (genvar set = 0; set < SETS; set++) begin : histories
    always_ff @(posedge clk) begin
      if (SETS == 1 || (valid[10] && iteration[10] == 1'(set))) begin
        history_x[set][1] <= vertical_x;
        history_y[set][1] <= vertical_y;
        for (int offset = 2; offset <= 4; offset++) begin
          history_x[set][offset] <= history_x[set][offset - 1];
          history_y[set][offset] <= history_y[set][offset - 1];
        end
      end
    end
  end

  // The step is -A^-1 b, so the sums are negated here and the products below need no negation.
  always_ff @(posedge clk) begin
    negative_x <= -sum_x;
    negative_y <= -sum_y;
  end

  // Inverse tensor
  logic signed [17:0] inverse_00;
  logic signed [17:0] inverse_01;
  logic signed [17:0] inverse_11;
  logic signed  [9:0] exponent;

  always_ff @(posedge clk) begin
    inverse_00 <= tens_in[17:0];
    inverse_01 <= tens_in[35:18];
    inverse_11 <= tens_in[53:36];
    exponent <= tens_in[63:54];
  end

  // Inverse-tensor multiply, split at bit 10 of the sums
  // The four products are registered apart and summed in the step stage, which keeps the multiply
  // stage to one 18 x 10 product.
  logic signed [10:0] low_x;
  logic signed [10:0] low_y;
  logic signed  [9:0] high_x;
  logic signed  [9:0] high_y;
  logic signed [27:0] low_00;
  logic signed [27:0] low_01_x;
  logic signed [27:0] low_01_y;
  logic signed [27:0] low_11;
  logic signed [27:0] high_00;
  logic signed [27:0] high_01_x;
  logic signed [27:0] high_01_y;
  logic signed [27:0] high_11;

  assign low_x = $signed({1'b0, negative_x[9:0]});
  assign low_y = $signed({1'b0, negative_y[9:0]});
  assign high_x = negative_x[19:10];
  assign high_y = negative_y[19:10];

  always_ff @(posedge clk) begin
    low_00 <= inverse_00 * low_x;
    low_01_x <= inverse_01 * low_x;
    low_01_y <= inverse_01 * low_y;
    low_11 <= inverse_11 * low_y;
    high_00 <= inverse_00 * high_x;
    high_01_x <= inverse_01 * high_x;
    high_01_y <= inverse_01 * high_y;
    high_11 <= inverse_11 * high_y;
  end

  // Rounding shift E - 5, taken as -10..38 and offset by 10
  // E is -2 to 53, and beyond a right shift of 38 every step rounds to zero because |c| < 2^37.
  localparam int STEP_SHIFT = 5;
  localparam int LEFT_LIMIT = 10;
  localparam int RIGHT_LIMIT = 38;
  localparam int STEP_BITS = 40;
  localparam int OVERFLOW_LOW = 17 - LEFT_LIMIT;

  logic [5:0] shift [12:13];

  always_ff @(posedge clk) begin
    if (exponent < 10'(STEP_SHIFT - LEFT_LIMIT)) begin
      shift[12] <= 6'd0;
    end else if (exponent > 10'(STEP_SHIFT + RIGHT_LIMIT)) begin
      shift[12] <= 6'(LEFT_LIMIT + RIGHT_LIMIT);
    end else begin
      shift[12] <= 6'(exponent - 10'(STEP_SHIFT - LEFT_LIMIT));
    end
    shift[13] <= shift[12];
  end

  // Step plus rounding constant
  logic [RIGHT_LIMIT - 1:0] half;
  logic signed [STEP_BITS - 1:0] step_u;
  logic signed [STEP_BITS - 1:0] step_v;
  logic signed [15:0] old_u;
  logic signed [15:0] old_v;

  always_comb begin
    half = '0;
    if (shift[12] > 6'(LEFT_LIMIT)) begin
      half[shift[12] - 6'(LEFT_LIMIT + 1)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    step_u <= STEP_BITS'(low_00) + STEP_BITS'(low_01_y) + (STEP_BITS'(high_00) + STEP_BITS'(high_01_y)) * STEP_BITS'(1024)
              + STEP_BITS'(half);
    step_v <= STEP_BITS'(low_01_x) + STEP_BITS'(low_11) + (STEP_BITS'(high_01_x) + STEP_BITS'(high_11)) * STEP_BITS'(1024)
              + STEP_BITS'(half);
    old_u <= old_flow_in[15:0];
    old_v <= old_flow_in[31:16];
  end

  // Shift, overflow and tie detection
  // A tie below zero rounds away from zero, so one is taken off a step that rounded up to zero or
  // below it (step + half is then a multiple of 2^s and not positive).
  logic [STEP_BITS - 2:OVERFLOW_LOW] overflow_mask;
  logic [RIGHT_LIMIT - 1:0] tie_mask;
  logic               tie_enable;
  logic        [17:0] quotient_u;
  logic        [17:0] quotient_v;
  logic               overflow_u;
  logic               overflow_v;
  logic               negative_u;
  logic               negative_v;
  logic               keep_u;
  logic               keep_v;
  logic signed [16:0] old_u_less;
  logic signed [16:0] old_v_less;

  always_comb begin
    for (int position = OVERFLOW_LOW; position <= STEP_BITS - 2; position++) begin
      overflow_mask[position] = 32'(position) >= 32'(shift[13]) + 32'(OVERFLOW_LOW);
    end
    for (int position = 0; position < RIGHT_LIMIT; position++) begin
      tie_mask[position] = 32'(position) + 32'(LEFT_LIMIT) < 32'(shift[13]);
    end
    tie_enable = shift[13] > 6'(LEFT_LIMIT);
  end

  function automatic logic [17:0] shifted(input logic signed [STEP_BITS - 1:0] value, input logic [5:0] amount);
    logic signed [STEP_BITS - 1 + LEFT_LIMIT:0] scaled;
    scaled = {value, LEFT_LIMIT'(0)};
    scaled = scaled >>> amount;
    return scaled[17:0];
  endfunction

  function automatic logic beyond(input logic [STEP_BITS - 1:OVERFLOW_LOW] upper,
                                  input logic [STEP_BITS - 2:OVERFLOW_LOW] mask);
    return |((upper[STEP_BITS - 2:OVERFLOW_LOW] ^ {(STEP_BITS - 1 - OVERFLOW_LOW){upper[STEP_BITS - 1]}}) & mask);
  endfunction

  function automatic logic rounds_up(input logic signed [STEP_BITS - 1:0] value, input logic [RIGHT_LIMIT - 1:0] mask,
                                     input logic enable);
    return !enable || (|(value[RIGHT_LIMIT - 1:0] & mask)) || (!value[STEP_BITS - 1] && (|value));
  endfunction

  always_ff @(posedge clk) begin
    quotient_u <= shifted(step_u, shift[13]);
    quotient_v <= shifted(step_v, shift[13]);
    overflow_u <= beyond(step_u[STEP_BITS - 1:OVERFLOW_LOW], overflow_mask);
    overflow_v <= beyond(step_v[STEP_BITS - 1:OVERFLOW_LOW], overflow_mask);
    negative_u <= step_u[STEP_BITS - 1];
    negative_v <= step_v[STEP_BITS - 1];
    keep_u <= rounds_up(step_u, tie_mask, tie_enable);
    keep_v <= rounds_up(step_v, tie_mask, tie_enable);
    old_u_less <= 17'(old_u) - 17'sd1;
    old_v_less <= 17'(old_v) - 17'sd1;
  end

  // Update and saturation
  // u - 1 is formed a cycle early, and the carry in restores the one unless a tie rounded away from zero.
  logic signed [18:0] new_u;
  logic signed [18:0] new_v;
  logic        [15:0] result_u;
  logic        [15:0] result_v;
  logic               saturated_u;
  logic               saturated_v;

  assign new_u = 19'(old_u_less) + 19'($signed(quotient_u)) + 19'(keep_u);
  assign new_v = 19'(old_v_less) + 19'($signed(quotient_v)) + 19'(keep_v);

  function automatic logic [16:0] saturate(input logic signed [18:0] value, input logic overflow, input logic negative);
    if (overflow) begin
      return {1'b1, negative ? 16'h8000 : 16'h7fff};
    end else if (value > 19'sd32767) begin
      return {1'b1, 16'h7fff};
    end else if (value < -19'sd32768) begin
      return {1'b1, 16'h8000};
    end else begin
      return {1'b0, value[15:0]};
    end
  endfunction

  assign {saturated_u, result_u} = saturate(new_u, overflow_u, negative_u);
  assign {saturated_v, result_v} = saturate(new_v, overflow_v, negative_v);

  always_ff @(posedge clk) begin
    upd_x <= 6'(column[14] - 7'd2);
    upd_flow <= {result_v, result_u};
    upd_iteration <= iteration[14];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      upd_sat <= 1'b0;
    end else begin
      upd_valid <= valid[14] && update_ok[14];
      upd_sat <= valid[14] && update_ok[14] && (saturated_u || saturated_v);
    end
  end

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

  // Slot order and pass parameters
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !pixel_valid || pixel_x <= 7'd65);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !pass_load || pixel_x == 7'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !pass_load || reach <= 4'd14);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !pixel_valid || SETS > 1 || !pixel_iteration);
`endif

endmodule
