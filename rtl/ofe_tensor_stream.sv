// Tensor unit: gradient row read stream

module ofe_tensor_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         strip_start,
  input  logic [11:0]  row_count,
  input  logic [12:0]  rows_written,
  output logic         read_ready,
  output logic [11:0]  read_row,
  output logic [2:0]   read_word,
  input  logic         read_issue,
  input  logic         data_valid,
  input  logic [255:0] data,
  output logic         head_valid,
  input  logic [2:0]   select,
  input  logic         pop,
  output logic [10:0]  head_x,
  output logic [10:0]  head_y
);

  // Read counters, at most two words held or in flight
  logic [1:0] held;
  logic [1:0] in_flight;

  assign read_ready = held + in_flight < 2'd2 && read_row < row_count && {1'b0, read_row} < rows_written;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      read_row <= 12'd0;
      read_word <= 3'd0;
      in_flight <= 2'd0;
      held <= 2'd0;
    end else begin
      if (read_issue) begin
        read_word <= read_word + 3'd1;
        read_row <= read_row + 12'(read_word == 3'd7);
      end
      in_flight <= in_flight + 2'(read_issue) - 2'(data_valid);
      held <= held + 2'(data_valid) - 2'(pop);
    end
  end

  // Two-word queue of Ix and Iy
  logic [21:0] entry [2][8];
  logic [21:0] incoming [8];
  logic        to_second;

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      incoming[pixel] = data[32 * pixel + 10 +: 22];
    end
  end

  assign to_second = held == 2'd2 || (held == 2'd1 && !pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (data_valid && !to_second) begin
      entry[0] <= incoming;
    end
    if (data_valid && to_second) begin
      entry[1] <= incoming;
    end
  end

  assign head_valid = held != 2'd0;
  assign head_x = entry[0][select][10:0];
  assign head_y = entry[0][select][21:11];

endmodule
