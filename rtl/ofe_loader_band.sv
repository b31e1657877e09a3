// Band row buffer and band SRAM writes

module ofe_loader_band #(
  parameter int HELD_BEATS = 16,
  parameter int SLOT_BITS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                strip_start,
  input  logic         [12:0] passes_filled,

  // Band beats of the pairs in stream order
  input  logic                beat_valid,
  input  logic        [119:0] beat_data,
  input  logic                beat_first,
  output logic                beat_ready,

  // Writes into the band macros
  output logic          [7:0] band_write_valid,
  output logic     [7:0][7:0] band_write_addr,
  output logic    [7:0][29:0] band_write_data,
  input  logic          [7:0] band_write_ready,
  output logic         [12:0] pairs_done
);

  localparam int WORDS = 43;

  // Hold band beats in a ring
  logic [119:0]          beat_store [HELD_BEATS];
  logic [HELD_BEATS-1:0] beat_written;
  logic [SLOT_BITS-1:0]  head;
  logic [SLOT_BITS-1:0]  tail;
  logic [SLOT_BITS:0]    held;

  // Three pairs in flight, pair j on cursor j mod 3
  logic [2:0]              cursor_busy;
  logic [2:0][12:0]        cursor_pair;
  logic [2:0] [5:0]        cursor_slot40;
  logic [2:0][SLOT_BITS-1:0] cursor_base;
  logic [2:0] [3:0]        cursor_arrived;
  logic [2:0] [5:0]        cursor_word;

  // Track the receiving pair
  logic [12:0] receive_pair;
  logic  [1:0] receive_cursor;
  logic  [5:0] receive_slot40;
  logic  [3:0] receive_beat;
  logic  [1:0] done_cursor;

  logic accept;
  logic release_beat;

  // The receiving and the retiring cursor count 0 to 2. Their reads are spelled out for those three,
  // with 0 for the value 3, which neither takes, so no read passes the end of the cursor arrays.
  logic       receive_busy;
  logic       done_busy;
  logic [5:0] done_word;

  always_comb begin
    case (receive_cursor)
      2'd0: receive_busy = cursor_busy[0];
      2'd1: receive_busy = cursor_busy[1];
      2'd2: receive_busy = cursor_busy[2];
      default: receive_busy = 1'b0;
    endcase
    case (done_cursor)
      2'd0: begin done_busy = cursor_busy[0]; done_word = cursor_word[0]; end
      2'd1: begin done_busy = cursor_busy[1]; done_word = cursor_word[1]; end
      2'd2: begin done_busy = cursor_busy[2]; done_word = cursor_word[2]; end
      default: begin done_busy = 1'b0; done_word = '0; end
    endcase
  end

  assign beat_ready = held < (SLOT_BITS + 1)'(HELD_BEATS)
                      && (!beat_first || !receive_busy);
  assign accept = beat_valid && beat_ready;
  assign release_beat = held != '0 && beat_written[head];

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      head <= '0;
      tail <= '0;
      held <= '0;
      receive_pair <= '0;
      receive_cursor <= '0;
      receive_slot40 <= '0;
      receive_beat <= '0;
    end else begin
      if (accept) begin
        tail <= tail + SLOT_BITS'(1);
        if (receive_beat == 4'd10) begin
          receive_beat <= '0;
          receive_pair <= receive_pair + 13'd1;
          receive_cursor <= (receive_cursor == 2'd2) ? 2'd0 : receive_cursor + 2'd1;
          receive_slot40 <= (receive_slot40 == 6'd39) ? 6'd0 : receive_slot40 + 6'd1;
        end else begin
          receive_beat <= receive_beat + 4'd1;
        end
      end
      if (release_beat) begin
        head <= head + SLOT_BITS'(1);
      end
      held <= held + (SLOT_BITS + 1)'(accept) - (SLOT_BITS + 1)'(release_beat);
    end
  end

  // Each entry is written through its own clock gate
  for (genvar entry = 0; entry < HELD_BEATS; entry++) begin : entries
    logic write_clock;

    ofe_clock_gate u_gate (
      .clk     (clk),
      .enable  (accept && tail == SLOT_BITS'(entry)),
      .scan_en (scan_en),
      .gclk    (write_clock)
    );

    logic [119:0] beat;

    always_ff @(posedge write_clock) begin
      beat <= beat_data;
    end

    assign beat_store[entry] = beat;
  end

  // Write one word of each pair in flight whenever its macro has a free slot
  logic [2:0]       cursor_write;
  logic [2:0]       cursor_finish_beat;
  logic [2:0] [2:0] cursor_macro;
  logic [2:0]       cursor_ready;
  logic [2:0][SLOT_BITS-1:0] cursor_slot;
  logic [12:0]      pair_limit;

  always_ff @(posedge clk) begin
    pair_limit <= passes_filled + 13'd40;
  end

  logic [2:0]  [7:0] cursor_addr;
  logic [2:0] [29:0] cursor_data;

  always_comb begin
    for (int cursor = 0; cursor < 3; cursor++) begin
      logic [119:0] beat;
      cursor_macro[cursor] = cursor_slot40[cursor][2:0];
      cursor_slot[cursor] = cursor_base[cursor] + SLOT_BITS'(cursor_word[cursor] >> 2);
      cursor_ready[cursor] = cursor_busy[cursor] && cursor_word[cursor] < 6'(WORDS)
                             && cursor_pair[cursor] < pair_limit
                             && 4'(cursor_word[cursor] >> 2) < cursor_arrived[cursor];
      cursor_addr[cursor] = 8'(9'(cursor_slot40[cursor][5:3]) * 9'd43 + 9'(cursor_word[cursor]));
      beat = beat_store[cursor_slot[cursor]];
      cursor_data[cursor] = beat[30 * cursor_word[cursor][1:0] +: 30];
    end
  end

  // Pairs in flight lie in different macros, so each macro takes at most one cursor
  always_comb begin
    band_write_valid = '0;
    band_write_addr = '0;
    band_write_data = '0;
    for (int macro = 0; macro < 8; macro++) begin
      for (int cursor = 0; cursor < 3; cursor++) begin
        if (cursor_ready[cursor] && cursor_macro[cursor] == 3'(macro)) begin
          band_write_valid[macro] = 1'b1;
          band_write_addr[macro] = band_write_addr[macro] | cursor_addr[cursor];
          band_write_data[macro] = band_write_data[macro] | cursor_data[cursor];
        end
      end
    end
  end

  always_comb begin
    for (int cursor = 0; cursor < 3; cursor++) begin
      cursor_write[cursor] = cursor_ready[cursor] && band_write_ready[cursor_macro[cursor]];
      cursor_finish_beat[cursor] = cursor_write[cursor]
                                   && (cursor_word[cursor][1:0] == 2'd3 || cursor_word[cursor] == 6'(WORDS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      cursor_busy <= '0;
      beat_written <= '0;
      pairs_done <= '0;
      done_cursor <= '0;
    end else begin
      for (int cursor = 0; cursor < 3; cursor++) begin
        if (accept && receive_beat == 4'd0 && receive_cursor == 2'(cursor)) begin
          cursor_busy[cursor] <= 1'b1;
        end
        if (cursor_finish_beat[cursor]) begin
          beat_written[cursor_slot[cursor]] <= 1'b1;
        end
      end
      if (release_beat) begin
        beat_written[head] <= 1'b0;
      end

      // Retire pairs in order
      if (done_busy && done_word == 6'(WORDS)) begin
        for (int cursor = 0; cursor < 3; cursor++) begin
          if (done_cursor == 2'(cursor)) begin
            cursor_busy[cursor] <= 1'b0;
          end
        end
        pairs_done <= pairs_done + 13'd1;
        done_cursor <= (done_cursor == 2'd2) ? 2'd0 : done_cursor + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int cursor = 0; cursor < 3; cursor++) begin
      if (accept && receive_beat == 4'd0 && receive_cursor == 2'(cursor)) begin
        cursor_pair[cursor] <= receive_pair;
        cursor_slot40[cursor] <= receive_slot40;
        cursor_base[cursor] <= tail;
        cursor_word[cursor] <= '0;
        cursor_arrived[cursor] <= 4'd1;
      end else begin
        if (accept && receive_cursor == 2'(cursor)) begin
          cursor_arrived[cursor] <= cursor_arrived[cursor] + 4'd1;
        end
        if (cursor_write[cursor]) begin
          cursor_word[cursor] <= cursor_word[cursor] + 6'd1;
        end
      end
    end
  end

endmodule
