// Register-file fill from the band SRAMs

module ofe_sequencer_fill #(
  parameter int COMMIT_LEAD = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                strip_start,
  input  logic                strip_done,
  input  logic          [3:0] reach,
  input  logic                pass_commit,
  input  logic         [12:0] pass_row,
  input  logic          [6:0] pass_band_start,
  input  logic          [5:0] pass_band_slot,
  input  logic          [4:0] pass_rf_base,
  output logic         [12:0] passes_filled,

  // Band writes from the loader, taken in the slots the fill leaves free
  input  logic          [7:0] band_write_valid,
  input  logic     [7:0][7:0] band_write_addr,
  input  logic    [7:0][29:0] band_write_data,
  output logic          [7:0] band_write_ready,

  // Band macros
  output logic          [7:0] band_sram_ce,
  output logic          [7:0] band_sram_we,
  output logic     [7:0][7:0] band_sram_addr,
  output logic    [7:0][31:0] band_sram_wdata,
  input  logic    [7:0][31:0] band_sram_rdata,

  // Register file
  output logic                fill_valid,
  output logic          [4:0] fill_slot,
  output logic        [159:0] fill_data
);

  localparam int DEPTH = 3;
  localparam int FETCH_DECIDE = 5;

  // Divide by 3 below 128
  function automatic logic [6:0] third(input logic [6:0] value);
    logic [12:0] scaled;
    scaled = 13'(value) * 13'd43;
    return 7'(scaled >> 7);
  endfunction

  function automatic logic [1:0] modulo3(input logic [6:0] value);
    return 2'(value - 7'd3 * third(value));
  endfunction

  logic [6:0] columns;

  assign columns = 7'd65 + 7'(2 * reach);

  // Keep two pass records by row parity
  logic  [1:0]       record_valid;
  logic  [1:0][12:0] record_row;
  logic  [1:0] [7:0] record_age;
  logic  [1:0] [5:0] record_word;
  logic  [1:0] [1:0] record_phase;
  logic  [1:0] [4:0] record_words;
  logic  [1:0] [2:0] record_block;
  logic  [1:0] [2:0] record_rotate;
  logic  [1:0] [4:0] record_rf_base;
  logic        [6:0] commit_word;
  logic        [1:0] commit_phase;

  assign commit_word = third(pass_band_start);
  assign commit_phase = 2'(pass_band_start - 7'd3 * commit_word);

  always_ff @(posedge clk) begin
    if (rst || strip_start || strip_done) begin
      record_valid <= '0;
    end else if (pass_commit) begin
      record_valid[pass_row[0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (pass_commit && pass_row[0] == parity[0]) begin
        record_row[parity] <= pass_row;
        record_age[parity] <= 8'd1;
        record_word[parity] <= 6'(commit_word);
        record_phase[parity] <= commit_phase;
        record_words[parity] <= 5'(third(7'(commit_phase) + columns - 7'd1) + 7'd1);
        record_block[parity] <= 3'(pass_band_slot >> 3);
        record_rotate[parity] <= pass_band_slot[2:0];
        record_rf_base[parity] <= pass_rf_base;
      end else if (record_age[parity] != '1) begin
        record_age[parity] <= record_age[parity] + 8'd1;
      end
    end
  end

  // Place each record relative to its first fill cycle
  logic signed [9:0] record_rel [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      record_rel[parity] = 10'(record_age[parity]) - 10'(COMMIT_LEAD);
    end
  end

  // Column selection: column n is chosen at f0 + n - 1 and written into the file at f0 + n.
  // The same walk runs 3 cycles early to free FIFO entries for reads that land when the entry is popped.
  logic              select_on;
  logic              select_side;
  logic        [6:0] select_column;
  logic        [1:0] select_position;
  logic              select_pop;
  logic              early_pop;

  always_comb begin
    logic signed [9:0] step;
    logic        [1:0] position;

    select_side = record_valid[1] && record_rel[1] >= -10'sd1 && record_rel[1] <= signed'(10'(columns)) - 10'sd2;
    step = record_rel[select_side] + 10'sd1;
    select_on = record_valid[select_side] && step >= 0 && step < 10'(columns);
    select_column = 7'(step);
    select_position = modulo3(7'(record_phase[select_side]) + select_column);
    select_pop = select_on && (select_position == 2'd2 || select_column == columns - 7'd1);

    early_pop = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      step = record_rel[parity] + 10'sd4;
      position = modulo3(7'(record_phase[parity]) + 7'(step));
      if (record_valid[parity] && step >= 0 && step < 10'(columns)) begin
        early_pop = position == 2'd2 || 7'(step) == columns - 7'd1;
      end
    end
  end

  // Streams: macro m feeds window rows w and w + 8 with w = (m - rotate) mod 8.
  logic [7:0][1:0]        fetch_request;
  logic [7:0][1:0]  [7:0] fetch_slack;
  logic [7:0][1:0]  [7:0] fetch_addr;
  logic [7:0][1:0]        fetch_grant;
  logic [7:0][1:0] [29:0] stream_head;
  logic [7:0]       [2:0] return_valid;
  logic [7:0]       [2:0] return_half;

  for (genvar macro = 0; macro < 8; macro++) begin : macros
    for (genvar half = 0; half < 2; half++) begin : halves
      logic [12:0]       fetch_pass;
      logic  [4:0]       fetch_word;
      logic              fetch_present;
      logic signed [9:0] fetch_rel;
      logic signed [9:0] fetch_deadline;
      logic  [2:0]       fetch_block;
      logic  [8:0]       fetch_base;
      logic  [1:0]       level;
      logic  [1:0]       put_index;
      logic  [1:0]       get_index;
      logic  [1:0]       count;
      logic [29:0]       entry [DEPTH];
      logic              put;

      always_comb begin
        fetch_present = record_valid[fetch_pass[0]] && record_row[fetch_pass[0]] == fetch_pass;
        fetch_rel = record_rel[fetch_pass[0]];
        if (fetch_word == 5'd0) begin
          fetch_deadline = -10'(FETCH_DECIDE);
        end else begin
          fetch_deadline = 10'(7'd3 * 7'(fetch_word)) - 10'(record_phase[fetch_pass[0]]) - 10'(FETCH_DECIDE);
        end
        fetch_block = record_block[fetch_pass[0]] + 3'(half) + 3'(macro < record_rotate[fetch_pass[0]]);
        if (fetch_block >= 3'd5) begin
          fetch_block = fetch_block - 3'd5;
        end
        fetch_base = 9'(fetch_block) * 9'd43;
        fetch_request[macro][half] = fetch_present && (level < 2'(DEPTH) || (early_pop && level == 2'(DEPTH)));
        fetch_slack[macro][half] = (fetch_rel >= fetch_deadline) ? 8'd0 : 8'(fetch_deadline - fetch_rel);
        fetch_addr[macro][half] = 8'(fetch_base + 9'(record_word[fetch_pass[0]]) + 9'(fetch_word));
      end

      always_ff @(posedge clk) begin
        if (rst || strip_start) begin
          fetch_pass <= '0;
          fetch_word <= '0;
        end else if (fetch_grant[macro][half]) begin
          if (fetch_word == record_words[fetch_pass[0]] - 5'd1) begin
            fetch_pass <= fetch_pass + 13'd1;
            fetch_word <= '0;
          end else begin
            fetch_word <= fetch_word + 5'd1;
          end
        end
      end

      // Count words fetched and not popped by the early walk
      always_ff @(posedge clk) begin
        if (rst || strip_start) begin
          level <= '0;
        end else begin
          level <= level + 2'(fetch_grant[macro][half]) - 2'(early_pop);
        end
      end

      // Queue the returning words
      assign put = return_valid[macro][2] && return_half[macro][2] == half[0];

      always_ff @(posedge clk) begin
        if (rst || strip_start) begin
          put_index <= '0;
          get_index <= '0;
          count <= '0;
        end else begin
          if (put) begin
            put_index <= (put_index == 2'(DEPTH - 1)) ? 2'd0 : put_index + 2'd1;
          end
          if (select_pop) begin
            get_index <= (get_index == 2'(DEPTH - 1)) ? 2'd0 : get_index + 2'd1;
          end
          count <= count + 2'(put) - 2'(select_pop);
        end
      end

      always_ff @(posedge clk) begin
        if (put) begin
          entry[put_index] <= band_sram_rdata[macro][29:0];
        end
      end

      assign stream_head[macro][half] = entry[get_index];

      // Check the read deadline
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(fetch_present && fetch_rel > fetch_deadline && level < 2'(DEPTH)));
        end
      end
      // Check that each column finds its word
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(select_on && count == 2'd0));
        end
      end
      // Check for overflow
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(put && count == 2'(DEPTH) && !select_pop));
        end
      end
    end

    // One macro slot: the stream with the earlier deadline, else a band write
    logic take_half;

    always_comb begin
      fetch_grant[macro] = '0;
      band_write_ready[macro] = 1'b0;
      take_half = fetch_request[macro][1] && (!fetch_request[macro][0]
                  || fetch_slack[macro][1] < fetch_slack[macro][0]);
      if (fetch_request[macro][0] || fetch_request[macro][1]) begin
        fetch_grant[macro][take_half] = 1'b1;
      end else begin
        band_write_ready[macro] = band_write_valid[macro];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        band_sram_ce[macro] <= 1'b0;
        return_valid[macro] <= '0;
      end else begin
        band_sram_ce[macro] <= |fetch_request[macro] || band_write_valid[macro];
        return_valid[macro] <= {return_valid[macro][1:0], |fetch_request[macro]};
      end
    end

    always_ff @(posedge clk) begin
      band_sram_we[macro] <= !(|fetch_request[macro]);
      band_sram_addr[macro] <= (|fetch_request[macro]) ? fetch_addr[macro][take_half] : band_write_addr[macro];
      band_sram_wdata[macro] <= {2'b00, band_write_data[macro]};
      return_half[macro] <= {return_half[macro][1:0], take_half};
    end
  end

  // Column assembly: window row w from stream (w + rotate) mod 8, half w / 8
  logic [2:0] select_rotate;

  assign select_rotate = record_rotate[select_side];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= select_on;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= record_rf_base[select_side] + 5'(select_column);
    for (int row = 0; row < 16; row++) begin
      case (select_position)
        2'd0: fill_data[10 * row +: 10] <= stream_head[3'(row) + select_rotate][row / 8][9:0];
        2'd1: fill_data[10 * row +: 10] <= stream_head[3'(row) + select_rotate][row / 8][19:10];
        default: fill_data[10 * row +: 10] <= stream_head[3'(row) + select_rotate][row / 8][29:20];
      endcase
    end
  end

  // Count filled passes; band pair j may be written once j < passes_filled + 40
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      passes_filled <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (record_valid[parity] && record_rel[parity] == 10'(columns)) begin
          passes_filled <= record_row[parity] + 13'd1;
        end
      end
    end
  end

endmodule
