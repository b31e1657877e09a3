// Tensor unit: gradient row read stream

module ofe_tensor_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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
  // Whether the read row is written and inside the strip is registered, to keep the row comparisons
  // off the port's request path. The flag is cleared for a cycle when the row advances, so that it
  // is never ahead of the row.
  logic [1:0] held;
  logic [1:0] in_flight;
  logic       write_slot;
  logic       read_slot;
  logic       row_available;

  assign read_ready = held + in_flight < 2'd2 && row_available;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      read_row <= 12'd0;
      read_word <= 3'd0;
      in_flight <= 2'd0;
      held <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      row_available <= 1'b0;
    end else begin
      row_available <= !(read_issue && read_word == 3'd7) && read_row < row_count
                       && {1'b0, read_row} < rows_written;
      if (read_issue) begin
        read_word <= read_word + 3'd1;
        read_row <= read_row + 12'(read_word == 3'd7);
      end
      in_flight <= in_flight + 2'(read_issue) - 2'(data_valid);
      held <= held + 2'(data_valid) - 2'(pop);
      write_slot <= write_slot ^ data_valid;
      read_slot <= read_slot ^ pop;
    end
  end

  // Two word slots of Ix and Iy, filled and emptied in turn
  logic [175:0] slot [2];

  for (genvar index = 0; index < 2; index++) begin : slots
    logic         slot_clock;
    logic [175:0] slot_data;

    ofe_clock_gate gate (
      .clk(clk),
      .enable(data_valid && write_slot == 1'(index)),
      .scan_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        slot_data[22 * pixel +: 22] <= data[32 * pixel + 10 +: 22];
      end
    end

    assign slot[index] = slot_data;
  end

  logic [21:0] head;

  assign head = slot[read_slot][22 * select +: 22];
  assign head_valid = held != 2'd0;
  assign head_x = head[10:0];
  assign head_y = head[21:11];

endmodule
