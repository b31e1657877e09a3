// Tensor unit

module ofe_tensor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         strip_start,
  input  logic [6:0]   strip_width,
  input  logic [11:0]  level_rows,
  input  logic [15:0]  lambda,
  input  logic [119:0] tbeat_data,
  input  logic         tbeat_valid,
  output logic         tbeat_ready,
  output logic         tmpl_req,
  output logic         tmpl_we,
  output logic         tmpl_macro,
  output logic [5:0]   tmpl_addr,
  output logic [255:0] tmpl_wdata,
  input  logic         tmpl_gnt,
  input  logic [255:0] tmpl_rdata,
  output logic         tens_req,
  output logic [1:0]   tens_macro,
  output logic [5:0]   tens_addr,
  output logic [255:0] tens_wdata,
  input  logic         tens_gnt,
  input  logic [12:0]  tmpl_row_limit,
  input  logic [12:0]  tens_row_limit,
  output logic [12:0]  tmpl_rows_done,
  output logic [12:0]  tens_rows_done,
  output logic         busy
);

  logic advance;

  // Gradient rows
  // A gradient row may overwrite the template slot of row g - 16 only after the subtracting stream
  // has read that row, and only where the lanes allow it.
  logic         write_valid;
  logic [11:0]  write_row;
  logic [2:0]   write_word;
  logic         write_done;
  logic         beats_done;
  logic         above_read_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  above_read_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   above_read_word;
  logic         above_read_issue;
  logic         above_data_valid;
  logic [11:0]  sub_rows_issued;
  logic [12:0]  own_limit;
  logic [12:0]  gradient_limit;

  assign own_limit = {1'b0, sub_rows_issued} + 13'd16;
  assign gradient_limit = own_limit < tmpl_row_limit ? own_limit : tmpl_row_limit;

  ofe_tensor_gradient gradient (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .strip_start(strip_start),
    .level_rows(level_rows),
    .tbeat_data(tbeat_data),
    .tbeat_valid(tbeat_valid),
    .tbeat_ready(tbeat_ready),
    .row_limit(gradient_limit),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_word(write_word),
    .write_data(tmpl_wdata),
    .write_done(write_done),
    .above_read_ready(above_read_ready),
    .above_read_row(above_read_row),
    .above_read_word(above_read_word),
    .above_read_issue(above_read_issue),
    .above_data_valid(above_data_valid),
    .read_data(tmpl_rdata),
    .beats_done(beats_done)
  );

  // Window sums
  logic               add_read_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]        add_read_row;
  logic [11:0]        sub_read_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]         add_read_word;
  logic               add_read_issue;
  logic               add_data_valid;
  logic               sub_read_ready;
  logic [2:0]         sub_read_word;
  logic               sub_read_issue;
  logic               sub_data_valid;
  logic               sums_valid;
  logic [18:0]        sum_a;
  logic signed [19:0] sum_b;
  logic [18:0]        sum_d;
  logic               sums_done;

  ofe_tensor_sum sum (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .strip_start(strip_start),
    .strip_width(strip_width),
    .level_rows(level_rows),
    .lambda(lambda),
    .advance(advance),
    .rows_written(tmpl_rows_done),
    .add_read_ready(add_read_ready),
    .add_read_row(add_read_row),
    .add_read_word(add_read_word),
    .add_read_issue(add_read_issue),
    .add_data_valid(add_data_valid),
    .sub_read_ready(sub_read_ready),
    .sub_read_row(sub_read_row),
    .sub_read_word(sub_read_word),
    .sub_read_issue(sub_read_issue),
    .sub_data_valid(sub_data_valid),
    .read_data(tmpl_rdata),
    .sub_rows_issued(sub_rows_issued),
    .sums_valid(sums_valid),
    .sum_a(sum_a),
    .sum_b(sum_b),
    .sum_d(sum_d),
    .done(sums_done)
  );

  // Inverse tensors
  logic        tensor_valid;
  logic [63:0] tensor;

  ofe_tensor_inverse inverse (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(sums_valid),
    .a(sum_a),
    .b(sum_b),
    .d(sum_d),
    .out_valid(tensor_valid),
    .out_tensor(tensor)
  );

  // Template port: one request at a time, taken in turn from the writer and the three read streams
  localparam logic [1:0] WRITER = 2'd0;
  localparam logic [1:0] ADDER = 2'd1;
  localparam logic [1:0] SUBTRACTER = 2'd2;
  localparam logic [1:0] ABOVE = 2'd3;

  logic       port_free;
  logic       write_pending;
  logic [1:0] last_source;
  logic [1:0] source;
  logic [1:0] next_source;
  logic       next_valid;
  logic [3:0] candidates;

  assign port_free = !tmpl_req || tmpl_gnt;
  assign write_pending = write_valid && !(tmpl_req && source == WRITER);
  assign candidates = {above_read_ready, sub_read_ready, add_read_ready, write_pending};

  always_comb begin
    next_valid = 1'b0;
    next_source = WRITER;
    for (int offset = 1; offset <= 4; offset++) begin
      logic [1:0] turn;
      turn = last_source + 2'(offset);
      if (!next_valid && candidates[turn]) begin
        next_valid = 1'b1;
        next_source = turn;
      end
    end
  end

  assign add_read_issue = port_free && next_valid && next_source == ADDER;
  assign sub_read_issue = port_free && next_valid && next_source == SUBTRACTER;
  assign above_read_issue = port_free && next_valid && next_source == ABOVE;
  assign write_done = tmpl_req && tmpl_gnt && source == WRITER;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      tmpl_req <= 1'b0;
      last_source <= ABOVE;
    end else if (port_free) begin
      tmpl_req <= next_valid;
      if (next_valid) begin
        last_source <= next_source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && next_valid) begin
      source <= next_source;
      tmpl_we <= next_source == WRITER;
      case (next_source)
        WRITER: begin
          tmpl_macro <= write_row[0];
          tmpl_addr <= {write_row[3:1], write_word};
        end
        ADDER: begin
          tmpl_macro <= add_read_row[0];
          tmpl_addr <= {add_read_row[3:1], add_read_word};
        end
        SUBTRACTER: begin
          tmpl_macro <= sub_read_row[0];
          tmpl_addr <= {sub_read_row[3:1], sub_read_word};
        end
        default: begin
          tmpl_macro <= above_read_row[0];
          tmpl_addr <= {above_read_row[3:1], above_read_word};
        end
      endcase
    end
  end

  // Read data returns two cycles after the grant
  logic [1:0] read_return [2];
  logic [1:0] return_valid;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      return_valid <= 2'd0;
    end else begin
      return_valid <= {return_valid[0], tmpl_req && tmpl_gnt && !tmpl_we};
    end
  end

  always_ff @(posedge clk) begin
    read_return[0] <= source;
    read_return[1] <= read_return[0];
  end

  assign add_data_valid = return_valid[1] && read_return[1] == ADDER;
  assign sub_data_valid = return_valid[1] && read_return[1] == SUBTRACTER;
  assign above_data_valid = return_valid[1] && read_return[1] == ABOVE;

  // Rows of gradients written
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      tmpl_rows_done <= 13'd0;
    end else if (write_done && write_word == 3'd7) begin
      tmpl_rows_done <= {1'b0, write_row} + 13'd1;
    end
  end

  // Tensor words of four pixels
  // The fourth pixel stays in the inverse's last stage, which stalls, until the word before it has
  // been written.
  logic [5:0]   out_x;
  logic [11:0]  out_row;
  logic [191:0] assembly;
  logic         take_tensor;
  logic         word_complete;
  logic         tens_pending;
  logic [11:0]  tens_row;
  logic [3:0]   tens_word;

  assign advance = !(tensor_valid && out_x[1:0] == 2'd3 && tens_pending);
  assign take_tensor = tensor_valid && advance;
  assign word_complete = take_tensor && out_x[1:0] == 2'd3;
  assign tens_req = tens_pending && {1'b0, tens_row} < tens_row_limit;
  assign tens_macro = tens_row[1:0];
  assign tens_addr = {tens_row[3:2], tens_word};

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      out_x <= 6'd0;
      out_row <= 12'd0;
      tens_pending <= 1'b0;
    end else begin
      if (take_tensor) begin
        out_x <= out_x + 6'd1;
        out_row <= out_row + 12'(out_x == 6'd63);
      end
      if (word_complete) begin
        tens_pending <= 1'b1;
      end else if (tens_req && tens_gnt) begin
        tens_pending <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : assembly_slots
    logic        slot_clock;
    logic [63:0] slot_data;

    ofe_clock_gate gate (
      .clk(clk),
      .enable(take_tensor && out_x[1:0] == 2'(slot)),
      .scan_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= tensor;
    end

    assign assembly[64 * slot +: 64] = slot_data;
  end

  logic word_clock;

  ofe_clock_gate word_gate (
    .clk(clk),
    .enable(word_complete),
    .scan_en(scan_en),
    .gclk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    tens_wdata <= {tensor, assembly};
    tens_row <= out_row;
    tens_word <= out_x[5:2];
  end

  // Rows of tensors written
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      tens_rows_done <= 13'd0;
    end else if (tens_req && tens_gnt && tens_word == 4'd15) begin
      tens_rows_done <= {1'b0, tens_row} + 13'd1;
    end
  end

  // Strip state
  logic active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (strip_start) begin
      active <= 1'b1;
    end else if (beats_done && sums_done && tens_rows_done == {1'b0, level_rows}) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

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

  strip_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !strip_start || !active);
  rows_given: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !strip_start || (level_rows != 12'd0 && strip_width != 7'd0 && strip_width <= 7'd64));
`endif

endmodule
