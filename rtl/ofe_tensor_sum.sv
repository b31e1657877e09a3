// Tensor unit: 5 x 5 sums of the gradient products

module ofe_tensor_sum (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               strip_start,
  input  logic [6:0]         strip_width,
  input  logic [11:0]        level_rows,
  input  logic [15:0]        lambda,
  input  logic               advance,
  input  logic [12:0]        rows_written,
  output logic               add_read_ready,
  output logic [11:0]        add_read_row,
  output logic [2:0]         add_read_word,
  input  logic               add_read_issue,
  input  logic               add_data_valid,
  output logic               sub_read_ready,
  output logic [11:0]        sub_read_row,
  output logic [2:0]         sub_read_word,
  input  logic               sub_read_issue,
  input  logic               sub_data_valid,
  input  logic [255:0]       read_data,
  output logic [11:0]        sub_rows_issued,
  output logic               sums_valid,
  output logic [18:0]        sum_a,
  output logic signed [19:0] sum_b,
  output logic [18:0]        sum_d,
  output logic               done
);

  // Each strip column keeps the sum of its products over five rows. Pass t (from -2 to Hn - 1)
  // adds row t + 2 and subtracts row t - 3, and the window of five columns is read from the newest
  // column sums. Two empty items follow the 64 columns of every pass to close the windows at the
  // strip's east edge.

  // Row streams
  logic [11:0] sub_row_count;
  logic        add_head_valid;
  logic        sub_head_valid;
  logic        add_pop;
  logic        sub_pop;
  logic [10:0] add_x;
  logic [10:0] add_y;
  logic [10:0] sub_x;
  logic [10:0] sub_y;
  logic [12:0] pass;
  logic [6:0]  item;

  assign sub_row_count = level_rows > 12'd3 ? level_rows - 12'd3 : 12'd0;
  assign sub_rows_issued = sub_read_row;

  ofe_tensor_stream add_stream (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .strip_start(strip_start),
    .row_count(level_rows),
    .rows_written(rows_written),
    .read_ready(add_read_ready),
    .read_row(add_read_row),
    .read_word(add_read_word),
    .read_issue(add_read_issue),
    .data_valid(add_data_valid),
    .data(read_data),
    .head_valid(add_head_valid),
    .select(item[2:0]),
    .pop(add_pop),
    .head_x(add_x),
    .head_y(add_y)
  );

  ofe_tensor_stream sub_stream (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .strip_start(strip_start),
    .row_count(sub_row_count),
    .rows_written(rows_written),
    .read_ready(sub_read_ready),
    .read_row(sub_read_row),
    .read_word(sub_read_word),
    .read_issue(sub_read_issue),
    .data_valid(sub_data_valid),
    .data(read_data),
    .head_valid(sub_head_valid),
    .select(item[2:0]),
    .pop(sub_pop),
    .head_x(sub_x),
    .head_y(sub_y)
  );

  // Item sequence: 66 items a pass, passes 0 to Hn + 1 (t = pass - 2)
  logic active;
  logic adding;
  logic subtracting;
  logic column_item;
  logic in_strip;
  logic item_ready;
  logic fire;

  assign adding = pass < {1'b0, level_rows};
  assign subtracting = pass >= 13'd5;
  assign column_item = item < 7'd64;
  assign in_strip = item < strip_width;
  assign item_ready = !column_item || ((!adding || add_head_valid) && (!subtracting || sub_head_valid));
  assign fire = active && advance && item_ready;
  assign add_pop = fire && column_item && adding && item[2:0] == 3'd7;
  assign sub_pop = fire && column_item && subtracting && item[2:0] == 3'd7;
  assign done = !active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pass <= 13'd0;
      item <= 7'd0;
    end else if (strip_start) begin
      active <= 1'b1;
      pass <= 13'd0;
      item <= 7'd0;
    end else if (fire) begin
      item <= item == 7'd65 ? 7'd0 : item + 7'd1;
      if (item == 7'd65) begin
        pass <= pass + 13'd1;
        active <= pass != {1'b0, level_rows} + 13'd1;
      end
    end
  end

  // Stop the pipeline while the unit stalls
  logic pipe_clock;

  ofe_clock_gate pipe_gate (
    .clk(clk),
    .enable(advance || rst),
    .scan_en(scan_en),
    .gclk(pipe_clock)
  );

  // Select the pixels of the added and subtracted rows, zero outside the strip (stage 1)
  // The oldest two columns of item p's window are p - 3 and p - 4. They exist from p = 3 and 4 on,
  // and the empty items 64 and 65 move no column in, so they count up to p = 64 and 63 only.
  logic               valid_1;
  logic               column_1;
  logic               first_1;
  logic               centre_1;
  logic [4:3]         reach_1;
  logic signed [10:0] add_x_1;
  logic signed [10:0] add_y_1;
  logic signed [10:0] sub_x_1;
  logic signed [10:0] sub_y_1;

  always_ff @(posedge pipe_clock) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= fire;
    end
  end

  always_ff @(posedge pipe_clock) begin
    column_1 <= column_item;
    first_1 <= pass == 13'd0;
    centre_1 <= pass >= 13'd2 && item >= 7'd2;
    reach_1[3] <= item >= 7'd3 && item <= 7'd64;
    reach_1[4] <= item >= 7'd4 && item <= 7'd63;
    add_x_1 <= column_item && in_strip && adding ? add_x : 11'sd0;
    add_y_1 <= column_item && in_strip && adding ? add_y : 11'sd0;
    sub_x_1 <= column_item && in_strip && subtracting ? sub_x : 11'sd0;
    sub_y_1 <= column_item && in_strip && subtracting ? sub_y : 11'sd0;
  end

  // Form the products, rounded by 6 bits (stage 2)
  logic               valid_2;
  logic               column_2;
  logic               first_2;
  logic               centre_2;
  logic [4:3]         reach_2;
  logic [13:0]        add_xx;
  logic signed [14:0] add_xy;
  logic [13:0]        add_yy;
  logic [13:0]        sub_xx;
  logic signed [14:0] sub_xy;
  logic [13:0]        sub_yy;

  function automatic logic [13:0] square(input logic signed [10:0] value);
    logic [21:0] full;
    full = 22'(value * value);
    return 14'((full + 22'd32) >> 6);
  endfunction

  function automatic logic signed [14:0] product(input logic signed [10:0] left, input logic signed [10:0] right);
    logic signed [21:0] full;
    full = 22'(left) * 22'(right);
    return 15'((full + (full < 22'sd0 ? 22'sd31 : 22'sd32)) >>> 6);
  endfunction

  always_ff @(posedge pipe_clock) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge pipe_clock) begin
    column_2 <= column_1;
    first_2 <= first_1;
    centre_2 <= centre_1;
    reach_2 <= reach_1;
    add_xx <= square(add_x_1);
    add_xy <= product(add_x_1, add_y_1);
    add_yy <= square(add_y_1);
    sub_xx <= square(sub_x_1);
    sub_xy <= product(sub_x_1, sub_y_1);
    sub_yy <= square(sub_y_1);
  end

  // Update the column sum and rotate the columns by one (stage 3)
  // The columns move through a chain in which each stage holds the complement of the one before it,
  // because the kit's flip-flops have an inverting output only. Column c of the pass is in stage
  // 63 once written, stage 0 holds the oldest column complemented, and the window's columns are
  // stages 59 to 63, every second one complemented.
  typedef struct packed {
    logic [16:0]        xx;
    logic signed [17:0] xy;
    logic [16:0]        yy;
  } column_t;

  column_t column_sum [64];
  column_t oldest;
  column_t updated;
  logic    column_clock;

  assign oldest = ~column_sum[0];

  always_comb begin
    if (first_2) begin
      updated.xx = 17'(add_xx) - 17'(sub_xx);
      updated.xy = 18'(add_xy) - 18'(sub_xy);
      updated.yy = 17'(add_yy) - 17'(sub_yy);
    end else begin
      updated.xx = oldest.xx + 17'(add_xx) - 17'(sub_xx);
      updated.xy = oldest.xy + 18'(add_xy) - 18'(sub_xy);
      updated.yy = oldest.yy + 17'(add_yy) - 17'(sub_yy);
    end
  end

  ofe_clock_gate column_gate (
    .clk(clk),
    .enable(advance && valid_2 && column_2),
    .scan_en(scan_en),
    .gclk(column_clock)
  );

  always_ff @(posedge column_clock) begin
    for (int column = 0; column < 63; column++) begin
      column_sum[column] <= ~column_sum[column + 1];
    end
    column_sum[63] <= updated;
  end

  logic       window_fresh;
  logic [4:3] reach_3;

  always_ff @(posedge pipe_clock) begin
    if (rst) begin
      window_fresh <= 1'b0;
    end else begin
      window_fresh <= valid_2 && centre_2;
    end
  end

  always_ff @(posedge pipe_clock) begin
    reach_3 <= reach_2;
  end

  // Sum the window and add the regularizer (stage 4)
  column_t            window [5];
  logic [19:0]        total_xx;
  logic signed [19:0] total_xy;
  logic [19:0]        total_yy;

  always_comb begin
    window[0] = column_sum[63];
    window[1] = ~column_sum[62];
    window[2] = column_sum[61];
    window[3] = reach_3[3] ? ~column_sum[60] : '0;
    window[4] = reach_3[4] ? column_sum[59] : '0;
    total_xx = 20'(lambda);
    total_xy = 20'sd0;
    total_yy = 20'(lambda);
    for (int position = 0; position < 5; position++) begin
      total_xx = total_xx + 20'(window[position].xx);
      total_xy = total_xy + 20'($signed(window[position].xy));
      total_yy = total_yy + 20'(window[position].yy);
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= window_fresh;
    end
  end

  always_ff @(posedge pipe_clock) begin
    sum_a <= total_xx[18:0];
    sum_b <= total_xy;
    sum_d <= total_yy[18:0];
  end

endmodule
