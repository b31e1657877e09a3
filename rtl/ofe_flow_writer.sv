// Flow writer

module ofe_flow_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         strip_start,
  input  logic   [6:0] strip_width,
  input  logic  [12:0] level_rows,
  input  logic  [12:0] rows_final,

  // Reads of the final rows from the flow SRAMs
  output logic         drain_valid,
  output logic  [12:0] drain_row,
  output logic   [2:0] drain_word,
  input  logic         drain_ready,
  input  logic         drain_data_valid,
  input  logic [255:0] drain_data,
  output logic  [12:0] rows_drained,
  output logic         strip_drained,

  // Flow-out
  output logic  [63:0] flow_out_data,
  output logic         flow_out_valid,
  input  logic         flow_out_ready
);

  logic [2:0] last_word;
  logic [4:0] row_beats;

  assign last_word = 3'((strip_width - 7'd1) >> 3);
  assign row_beats = 5'((strip_width >> 1) - 7'd1);

  // Queue words, with room for the reads in flight
  logic [1:0][255:0] entry;
  logic        [1:0] count;
  logic        [1:0] in_flight;
  logic              put_index;
  logic              get_index;
  logic              pop;
  logic              issue;

  assign drain_valid = drain_row < rows_final && drain_row < level_rows && (count + in_flight) < 2'd2;
  assign issue = drain_valid && drain_ready;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      drain_row <= '0;
      drain_word <= '0;
      rows_drained <= '0;
      count <= '0;
      in_flight <= '0;
      put_index <= 1'b0;
      get_index <= 1'b0;
    end else begin
      if (issue) begin
        if (drain_word == last_word) begin
          drain_word <= '0;
          drain_row <= drain_row + 13'd1;
          rows_drained <= drain_row + 13'd1;
        end else begin
          drain_word <= drain_word + 3'd1;
        end
      end
      in_flight <= in_flight + 2'(issue) - 2'(drain_data_valid);
      count <= count + 2'(drain_data_valid) - 2'(pop);
      if (drain_data_valid) begin
        put_index <= !put_index;
      end
      if (pop) begin
        get_index <= !get_index;
      end
    end
  end

  // Each entry is written through its own clock gate
  for (genvar index = 0; index < 2; index++) begin : entries
    logic entry_clock;

    ofe_clock_gate u_gate (.clk(clk), .enable(drain_data_valid && put_index == index[0]), .scan_en(scan_en),
                           .gclk(entry_clock));

    logic [255:0] held;

    always_ff @(posedge entry_clock) begin
      held <= drain_data;
    end

    assign entry[index] = held;
  end

  // Send ws / 2 beats per row, four per word
  logic [4:0] beat;
  logic       load;

  assign load = count != '0 && (!flow_out_valid || flow_out_ready);
  assign pop = load && (beat[1:0] == 2'd3 || beat == row_beats);

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      flow_out_valid <= 1'b0;
      beat <= '0;
    end else begin
      if (load) begin
        flow_out_valid <= 1'b1;
        beat <= (beat == row_beats) ? 5'd0 : beat + 5'd1;
      end else if (flow_out_ready) begin
        flow_out_valid <= 1'b0;
      end
    end
  end

  logic out_clock;

  ofe_clock_gate u_out_gate (.clk(clk), .enable(load), .scan_en(scan_en), .gclk(out_clock));

  always_ff @(posedge out_clock) begin
    flow_out_data <= entry[get_index][64 * beat[1:0] +: 64];
  end

  assign strip_drained = rows_drained == level_rows && count == '0 && in_flight == '0
                         && (!flow_out_valid || flow_out_ready);

endmodule
