// Flow SRAM slots and lane flow data

module ofe_sequencer_flow #(
  parameter int LANES = 4,
  parameter int COMMIT_LEAD = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          strip_start,
  input  logic                          strip_done,
  input  logic                   [12:0] level_rows,
  input  logic                    [6:0] strip_width,
  input  logic                    [3:0] reach,
  input  logic                          pass_commit,
  input  logic                   [12:0] pass_row,
  input  logic                          pass_mini,

  // Lanes
  output logic [LANES-1:0]       [31:0] lane_flow,
  output logic [LANES-1:0]       [31:0] lane_old_flow,
  input  logic [LANES-1:0]       [31:0] lane_upd_flow,

  // Initial flow from the loader
  input  logic                          load_valid,
  input  logic                   [12:0] load_row,
  input  logic                    [2:0] load_word,
  input  logic                  [255:0] load_data,
  output logic                          load_ready,

  // Final rows to the flow writer
  input  logic                          drain_valid,
  input  logic                   [12:0] drain_row,
  input  logic                    [2:0] drain_word,
  output logic                          drain_ready,
  output logic                          drain_data_valid,
  output logic                  [255:0] drain_data,
  output logic                   [12:0] rows_final,

  // Flow macros
  output logic                    [1:0] flow_sram_ce,
  output logic                    [1:0] flow_sram_we,
  output logic                [1:0][5:0] flow_sram_addr,
  output logic              [1:0][255:0] flow_sram_wdata,
  input  logic              [1:0][255:0] flow_sram_rdata
);

  // Stream s (iteration s + 1) of record p uses macro (p + s) mod 2 in role s / 2. With four lanes a
  // role is a lane pair, and lanes 2 and 3 take their slots two cycles after lanes 0 and 1. With two
  // lanes a role is an iteration: slots alternate between them, a pixel every two cycles, and the last
  // two columns of a row complete in drain slots at the pass's end, which are the first slots of the
  // next pass when that follows at 128 cycles.
  localparam bit MERGED = LANES == 2;
  localparam int SKEW = MERGED ? 1 : 2;
  localparam int SPACE = MERGED ? 2 : 1;
  localparam int PERIOD = 8 * SPACE;
  localparam int SHIFT = MERGED ? 4 : 3;
  localparam int OLD_FIRST = MERGED ? 12 : 11;
  localparam int OLD_LAST = MERGED ? 14 : 12;
  localparam int WRITE_FIRST = MERGED ? 33 : 24;

  logic [2:0] last_word;

  assign last_word = 3'((strip_width - 7'd1) >> 3);

  // Pass records by row parity, counted from the first pixel slot of role 0
  logic       [1:0] record_valid;
  logic [1:0][12:0] record_row;
  logic [1:0] [8:0] record_q;
  logic       [1:0] record_mini;
  logic       [8:0] q_start;

  assign q_start = 9'd1 - 9'(COMMIT_LEAD + 1) - 9'(2 * reach);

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
        record_q[parity] <= q_start;
        record_mini[parity] <= pass_mini;
      end else if (record_q[parity] != 9'd255) begin
        record_q[parity] <= record_q[parity] + 9'd1;
      end
    end
  end


  // Rows of each stream: warp row R - 3s, old and write row R - 3s - 2
  logic [1:0][3:0]       warp_inside;
  logic [1:0][3:0]       old_inside;
  logic [1:0][3:0] [2:0] warp_bank;
  logic [1:0][3:0] [2:0] old_bank;

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (pass_commit && pass_row[0] == parity[0]) begin
        for (int stream = 0; stream < 4; stream++) begin
          logic signed [13:0] warp_row;
          logic signed [13:0] old_row;
          warp_row = 14'(pass_row) - 14'(3 * stream);
          old_row = warp_row - 14'sd2;
          warp_inside[parity][stream] <= warp_row >= 0 && warp_row < 14'(level_rows);
          old_inside[parity][stream] <= old_row >= 0 && old_row < 14'(level_rows);
          warp_bank[parity][stream] <= warp_row[3:1];
          old_bank[parity][stream] <= old_row[3:1];
        end
      end
    end
  end

  // Slot table: for record p, macro m and role r the stream is 2r + (m ^ p), and u = q - SKEW r.
  // Writes are fixed, at u = 8i + 24 (four lanes) or 16i + 33 (two lanes). A warp read takes u = PERIOD i - 3 or, with the first pixel taken from the macro
  // output, PERIOD i - 2; an old read takes 8j + 11 or 8j + 12 (word 0 from u = 2 once the other pass
  // has finished with the register), or 16j + 12 to 16j + 14. Writes are granted first, then reads in
  // their last cycle, then warp before old and role 0 before role 1, then drain and load. The table is
  // decoded a cycle ahead.
  typedef struct packed {
    logic       on;
    logic       urgent;
    logic [5:0] addr;
  } request_t;

  request_t [1:0][1:0][1:0]      warp_window;
  request_t [1:0][1:0][1:0]      old_window;
  request_t [1:0][1:0][1:0]      warp_request;
  request_t [1:0][1:0][1:0]      old_request;
  logic     [1:0][1:0][1:0]      write_now;
  logic     [1:0][1:0][1:0][2:0] write_word;
  logic     [1:0][1:0][1:0][2:0] write_bank;
  logic     [1:0][1:0][1:0]      warp_done;
  logic     [1:0][1:0][1:0]      old_done;
  logic     [1:0][1:0][1:0]      warp_grant;
  logic     [1:0][1:0][1:0]      old_grant;
  logic     [1:0]          [8:0] next_q;
  logic     [1:0]                next_valid;

  // A record that a commit replaces has long saturated, so the decode can ignore the commit
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      next_q[parity] = (record_q[parity] == 9'd255) ? record_q[parity] : record_q[parity] + 9'd1;
      next_valid[parity] = record_valid[parity];
    end
  end


  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int role = 0; role < 2; role++) begin
          logic signed [9:0] u;
          logic signed [9:0] u_other;
          logic signed [9:0] v;
          logic        [1:0] stream;
          logic              old_free;
          stream = 2'(2 * role + (macro ^ parity));
          u = 10'($signed(next_q[parity])) - 10'(SKEW * role);
          u_other = 10'($signed(next_q[1 - parity])) - 10'(SKEW * role);
          old_free = !next_valid[1 - parity] || u_other >= 10'sd75;

          // Write of word (u - WRITE_FIRST) / PERIOD
          v = u - 10'(WRITE_FIRST);
          write_word[parity][macro][role] <= 3'(v >>> SHIFT);
          write_now[parity][macro][role] <= next_valid[parity] && old_inside[parity][stream] && v >= 0
                                            && (v & 10'(PERIOD - 1)) == 0 && 6'(v >>> SHIFT) <= 6'(last_word);
          write_bank[parity][macro][role] <= old_bank[parity][stream];

          // Warp read of word (u + 3) / PERIOD, at 3 or 2 cycles before its first pixel
          v = u + 10'sd3;
          warp_window[parity][macro][role].on <= next_valid[parity] && warp_inside[parity][stream] && v >= 0
                                                 && (v & 10'(PERIOD - 1)) <= 1 && 6'(v >>> SHIFT) <= 6'(last_word);
          warp_window[parity][macro][role].urgent <= (v & 10'(PERIOD - 1)) == 1;
          warp_window[parity][macro][role].addr <= {warp_bank[parity][stream], 3'(v >>> SHIFT)};

          // Old read of word (u - OLD_FIRST) / PERIOD; with four lanes word 0 may come from u = 2
          v = u - 10'(OLD_FIRST);
          old_window[parity][macro][role].on <= next_valid[parity] && old_inside[parity][stream]
                                                && ((v >= 0 && (v & 10'(PERIOD - 1)) <= OLD_LAST - OLD_FIRST
                                                     && 6'(v >>> SHIFT) <= 6'(last_word))
                                                    || (!MERGED && u >= 10'sd2 && u <= 10'sd10 && old_free));
          old_window[parity][macro][role].urgent <= v >= 0 && (v & 10'(PERIOD - 1)) == OLD_LAST - OLD_FIRST;
          old_window[parity][macro][role].addr <= {old_bank[parity][stream], (v >= 0) ? 3'(v >>> SHIFT) : 3'd0};
        end
      end
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int role = 0; role < 2; role++) begin
          warp_request[parity][macro][role] = warp_window[parity][macro][role];
          warp_request[parity][macro][role].on = warp_window[parity][macro][role].on && !warp_done[parity][macro][role];
          old_request[parity][macro][role] = old_window[parity][macro][role];
          old_request[parity][macro][role].on = old_window[parity][macro][role].on && !old_done[parity][macro][role];
        end
      end
    end
  end

  // Grant one access per macro
  logic [1:0]       decide_ce;
  logic [1:0]       decide_we;
  logic [1:0] [5:0] decide_addr;
  logic [1:0]       decide_read;
  logic [1:0] [1:0] decide_kind;
  logic [1:0]       decide_role;
  logic [1:0]       decide_late;
  logic [1:0]       decide_write_role;
  logic [1:0]       write_any;
  logic [1:0]       lane_busy;

  always_comb begin
    warp_grant = '0;
    old_grant = '0;
    drain_ready = 1'b0;
    load_ready = 1'b0;
    for (int macro = 0; macro < 2; macro++) begin
      logic found;
      found = 1'b0;
      decide_ce[macro] = 1'b0;
      decide_we[macro] = 1'b0;
      decide_addr[macro] = '0;
      decide_read[macro] = 1'b0;
      decide_kind[macro] = 2'd0;
      decide_role[macro] = 1'b0;
      decide_late[macro] = 1'b0;
      decide_write_role[macro] = 1'b0;
      write_any[macro] = 1'b0;

      // Lane writes
      for (int parity = 0; parity < 2; parity++) begin
        for (int role = 0; role < 2; role++) begin
          if (write_now[parity][macro][role] && !found) begin
            found = 1'b1;
            write_any[macro] = 1'b1;
            decide_we[macro] = 1'b1;
            decide_write_role[macro] = role[0];
            decide_addr[macro] = {write_bank[parity][macro][role], write_word[parity][macro][role]};
          end
        end
      end

      // Reads at their last cycle first, then warp before old and role 0 before role 1
      for (int round = 0; round < 2; round++) begin
        for (int kind = 0; kind < 2; kind++) begin
          for (int role = 0; role < 2; role++) begin
            for (int parity = 0; parity < 2; parity++) begin
              request_t request;
              request = (kind == 0) ? warp_request[parity][macro][role] : old_request[parity][macro][role];
              if (request.on && (round == 1 || request.urgent) && !found) begin
                found = 1'b1;
                decide_read[macro] = 1'b1;
                decide_kind[macro] = 2'(kind);
                decide_role[macro] = role[0];
                decide_late[macro] = request.urgent;
                decide_addr[macro] = request.addr;
                if (kind == 0) begin
                  warp_grant[parity][macro][role] = 1'b1;
                end else begin
                  old_grant[parity][macro][role] = 1'b1;
                end
              end
            end
          end
        end
      end

      // Drain, then load, in cycles with no lane access
      lane_busy[macro] = 1'b0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int role = 0; role < 2; role++) begin
          lane_busy[macro] |= write_now[parity][macro][role] || warp_request[parity][macro][role].on
                              || old_request[parity][macro][role].on;
        end
      end
      if (!lane_busy[macro] && drain_valid && drain_row[0] == macro[0]) begin
        found = 1'b1;
        drain_ready = 1'b1;
        decide_read[macro] = 1'b1;
        decide_kind[macro] = 2'd2;
        decide_addr[macro] = {drain_row[3:1], drain_word};
      end
      if (!lane_busy[macro] && !(drain_valid && drain_row[0] == macro[0]) && load_valid && load_row[0] == macro[0]) begin
        found = 1'b1;
        load_ready = 1'b1;
        decide_we[macro] = 1'b1;
        decide_addr[macro] = {load_row[3:1], load_word};
      end
      decide_ce[macro] = found;
    end
  end

  // A read taken early is not asked for again in its last cycle
  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int role = 0; role < 2; role++) begin
          if (rst || (warp_window[parity][macro][role].on && warp_window[parity][macro][role].urgent)) begin
            warp_done[parity][macro][role] <= 1'b0;
          end else if (warp_grant[parity][macro][role]) begin
            warp_done[parity][macro][role] <= 1'b1;
          end
          if (rst || (old_window[parity][macro][role].on && old_window[parity][macro][role].urgent)) begin
            old_done[parity][macro][role] <= 1'b0;
          end else if (old_grant[parity][macro][role]) begin
            old_done[parity][macro][role] <= 1'b1;
          end
        end
      end
    end
  end

  // Consumers per role: warp pixel x at u = SPACE x, old pixel p at u = SPACE p + OLD_USE, result of
  // pixel p at u = SPACE p + RESULT_USE. With two lanes the old pixels and results of columns 62 and 63
  // come at u = 140 and 142, and 143 and 145. When the next pass follows at 128 cycles, that is its
  // u = 12 and 14, and 15 and 17, and it selects them again for the pass before.
  localparam int OLD_USE = MERGED ? 16 : 14;
  localparam int RESULT_USE = MERGED ? 19 : 17;

  logic [1:0] [7:0] warp_position;
  logic [1:0] [7:0] old_position;
  logic [1:0]       warp_parity;
  logic [1:0]       old_parity;
  logic [1:0]       result_parity;
  logic [1:0]       result_on;
  logic             tick;
  logic             old_tick;

  // Realign each role phase at its first use in a new pass (u = 0 and u = 12). Old pixels of the pass
  // before are used up to its u = 139, and a pass of odd length would otherwise swap their roles.
  always_ff @(posedge clk) begin
    tick <= !tick;
    old_tick <= !old_tick;
    for (int parity = 0; parity < 2; parity++) begin
      if (record_valid[parity] && record_q[parity] == 9'h1FF) begin
        tick <= 1'b0;
      end
      if (record_valid[parity] && record_q[parity] == 9'(OLD_USE - 5)) begin
        old_tick <= 1'b0;
      end
    end
    for (int role = 0; role < 2; role++) begin
      if (!MERGED || tick != role[0]) begin
        warp_position[role] <= {warp_position[role][6:0], warp_position[role][7]};
      end
      if (!MERGED || old_tick != role[0]) begin
        old_position[role] <= {old_position[role][6:0], old_position[role][7]};
      end
      for (int parity = 0; parity < 2; parity++) begin
        logic signed [9:0] u;
        u = 10'($signed(record_q[parity])) - 10'(SKEW * role);
        if (record_valid[parity] && u == -10'sd1) begin
          warp_position[role] <= 8'd1;
          warp_parity[role] <= parity[0];
        end
        if (record_valid[parity] && u == 10'(OLD_USE - 1)) begin
          old_position[role] <= 8'd1;
          old_parity[role] <= parity[0];
        end
        if (record_valid[parity] && u == 10'(RESULT_USE - 1)) begin
          result_parity[role] <= parity[0];
        end
        if (MERGED && record_valid[parity] && u == 10'sd11) begin
          old_position[role] <= 8'h40;
          old_parity[role] <= !parity[0];
        end
        if (MERGED && record_valid[parity] && u == 10'sd14) begin
          result_parity[role] <= !parity[0];
        end
      end
    end
  end

  // With two lanes a role's results shift in only in its own slots
  always_ff @(posedge clk) begin
    for (int role = 0; role < 2; role++) begin
      result_on[role] <= 1'b0;
      for (int parity = 0; parity < 2; parity++) begin
        logic signed [9:0] u;
        u = 10'($signed(next_q[parity])) - 10'(SKEW * role);
        if (next_valid[parity] && u[0] && u >= 10'sd15 && u <= (record_mini[parity] ? 10'sd17 : 10'sd145)) begin
          result_on[role] <= 1'b1;
        end
      end
    end
  end

  // Returning reads, two cycles after the access
  logic [1:0] [1:0] return_valid;
  logic [1:0] [1:0] return_kind [2];
  logic [1:0] [1:0] return_role;
  logic [1:0] [1:0] return_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        return_valid[macro] <= {return_valid[macro][0], decide_read[macro]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      return_kind[macro] <= {return_kind[macro][0], decide_kind[macro]};
      return_role[macro] <= {return_role[macro][0], decide_role[macro]};
      return_late[macro] <= {return_late[macro][0], decide_late[macro]};
    end
  end

  // Word registers per macro and role, each loaded through its own clock gate
  logic [1:0][1:0][255:0] warp_word;
  logic [1:0][1:0][255:0] old_word;
  logic [1:0][1:0] [31:0] warp_pixel;
  logic [1:0][1:0] [31:0] old_pixel;

  for (genvar macro = 0; macro < 2; macro++) begin : words
    for (genvar role = 0; role < 2; role++) begin : roles
      logic warp_load;
      logic old_load;
      logic warp_clock;
      logic old_clock;
      logic warp_bypass;
      logic old_bypass;

      assign warp_load = return_valid[macro][1] && return_kind[macro][1] == 2'd0 && return_role[macro][1] == role[0];
      assign old_load = return_valid[macro][1] && return_kind[macro][1] == 2'd1 && return_role[macro][1] == role[0];
      assign warp_bypass = warp_load && return_late[macro][1];
      assign old_bypass = old_load && return_late[macro][1];

      ofe_clock_gate u_warp_gate (.clk(clk), .enable(warp_load), .scan_en(scan_en), .gclk(warp_clock));
      ofe_clock_gate u_old_gate (.clk(clk), .enable(old_load), .scan_en(scan_en), .gclk(old_clock));

      logic [255:0] warp_held;
      logic [255:0] old_held;

      always_ff @(posedge warp_clock) begin
        warp_held <= flow_sram_rdata[macro];
      end

      always_ff @(posedge old_clock) begin
        old_held <= flow_sram_rdata[macro];
      end

      assign warp_word[macro][role] = warp_held;
      assign old_word[macro][role] = old_held;

      // A read in its last cycle returns with the word's first pixel already due
      always_comb begin
        warp_pixel[macro][role] = '0;
        for (int pixel = 0; pixel < 8; pixel++) begin
          warp_pixel[macro][role] |= warp_word[macro][role][32 * pixel +: 32] & {32{warp_position[role][pixel]}};
        end
        if (warp_bypass) begin
          warp_pixel[macro][role] = flow_sram_rdata[macro][31:0];
        end
      end
      always_comb begin
        old_pixel[macro][role] = '0;
        for (int pixel = 0; pixel < 8; pixel++) begin
          old_pixel[macro][role] |= old_word[macro][role][32 * pixel +: 32] & {32{old_position[role][pixel]}};
        end
        if (old_bypass) begin
          old_pixel[macro][role] = flow_sram_rdata[macro][31:0];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    if (MERGED) begin : iterations
      assign lane_flow[lane] = tick ? warp_pixel[warp_parity[1] ^ lane[0]][1] : warp_pixel[warp_parity[0] ^ lane[0]][0];
      assign lane_old_flow[lane] = old_tick ? old_pixel[old_parity[1] ^ lane[0]][1] : old_pixel[old_parity[0] ^ lane[0]][0];
    end else begin : pairs
      assign lane_flow[lane] = warp_pixel[warp_parity[lane / 2] ^ lane[0]][lane / 2];
      assign lane_old_flow[lane] = old_pixel[old_parity[lane / 2] ^ lane[0]][lane / 2];
    end
  end

  // Results shift in per macro and role; a write takes the last pixel straight from the lane
  logic [1:0][1:0]      [31:0] result_in;
  logic [1:0][1:0][6:0] [31:0] result_shift;
  logic [1:0][1:0]     [255:0] write_data;

  for (genvar macro = 0; macro < 2; macro++) begin : results
    for (genvar role = 0; role < 2; role++) begin : roles
      if (MERGED) begin : iterations
        logic shift_clock;

        assign result_in[macro][role] = lane_upd_flow[macro ^ result_parity[role]];

        ofe_clock_gate u_gate (.clk(clk), .enable(result_on[role]), .scan_en(scan_en), .gclk(shift_clock));

        always_ff @(posedge shift_clock) begin
          result_shift[macro][role] <= {result_shift[macro][role][5:0], result_in[macro][role]};
        end
      end else begin : pairs
        assign result_in[macro][role] = lane_upd_flow[2 * role + (macro ^ result_parity[role])];

        always_ff @(posedge clk) begin
          result_shift[macro][role] <= {result_shift[macro][role][5:0], result_in[macro][role]};
        end
      end

      always_comb begin
        write_data[macro][role][255:224] = result_in[macro][role];
        for (int pixel = 0; pixel < 7; pixel++) begin
          write_data[macro][role][32 * pixel +: 32] = result_shift[macro][role][6 - pixel];
        end
      end
    end
  end

  // Macro inputs
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      flow_sram_ce[macro] = decide_ce[macro];
      flow_sram_we[macro] = decide_we[macro];
      flow_sram_addr[macro] = decide_addr[macro];
      if (!write_any[macro]) begin
        flow_sram_wdata[macro] = load_data;
      end else begin
        flow_sram_wdata[macro] = write_data[macro][decide_write_role[macro]];
      end
    end
  end

  // Drained words to the flow writer
  assign drain_data_valid = (return_valid[0][1] && return_kind[0][1] == 2'd2)
                            || (return_valid[1][1] && return_kind[1][1] == 2'd2);
  assign drain_data = (return_valid[1][1] && return_kind[1][1] == 2'd2) ? flow_sram_rdata[1] : flow_sram_rdata[0];

  // Count rows finished by stream 3
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      rows_final <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (write_now[parity][1 - parity][1] && write_word[parity][1 - parity][1] == last_word) begin
          rows_final <= record_row[parity] - 13'd10;
        end
      end
    end
  end

  logic unused_rows;

  assign unused_rows = ^{load_row[12:4], drain_row[12:4]};

`ifndef SYNTHESIS
  // The checks start once the synchronized reset has been high and stay off while it is high or
  // unknown, so an unknown or random start state gives no message before the reset synchronizer acts.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // Stream, row and word of each lane write, for the benches
  logic [1:0]        [1:0] write_stream;
  logic signed [1:0][13:0] write_row;
  logic [1:0]        [2:0] write_index;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      write_stream[macro] = '0;
      write_row[macro] = '0;
      write_index[macro] = '0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int role = 0; role < 2; role++) begin
          if (write_now[parity][macro][role]) begin
            write_stream[macro] = 2'(2 * role + (macro ^ parity));
            write_row[macro] = 14'(record_row[parity]) - 14'(3 * (2 * role + (macro ^ parity)) + 2);
            write_index[macro] = write_word[parity][macro][role];
          end
        end
      end
    end
  end

  // Read stamps for the interval checks
  logic [7:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 8'd1;
    end
  end

  logic [1:0][1:0][7:0][7:0] warp_stamp;
  logic [1:0][1:0][7:0][7:0] old_stamp;

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (decide_read[macro] && decide_kind[macro] == 2'd0) begin
        warp_stamp[macro][decide_role[macro]][decide_addr[macro][2:0]] <= now;
      end
      if (decide_read[macro] && decide_kind[macro] == 2'd1) begin
        old_stamp[macro][decide_role[macro]][decide_addr[macro][2:0]] <= now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_seen) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int macro = 0; macro < 2; macro++) begin
          for (int role = 0; role < 2; role++) begin
            // Check that no read misses its last cycle
            assert (!(warp_request[parity][macro][role].on && warp_request[parity][macro][role].urgent
                      && !warp_grant[parity][macro][role]))
              else $error("flow: warp read missed, pass parity %0d macro %0d role %0d", parity, macro, role);
            assert (!(old_request[parity][macro][role].on && old_request[parity][macro][role].urgent
                      && !old_grant[parity][macro][role]))
              else $error("flow: old read missed, pass parity %0d macro %0d role %0d", parity, macro, role);
            // Check that the writes of a macro never meet
            assert (!write_now[parity][macro][role]
                    || !(write_now[1 - parity][macro][0] || write_now[1 - parity][macro][1] || write_now[parity][macro][1 - role]))
              else $error("flow: two writes on macro %0d", macro);
            if (write_now[parity][macro][role]) begin
              // Check the old read to write interval
              assert (8'(now - old_stamp[macro][role][write_word[parity][macro][role]]) <= 8'd22)
                else $error("flow: old read to write interval over 22 cycles");
              // Check the warp read to write interval, where the window's newest row was read
              assert (!warp_inside[parity][2 * role + (macro ^ parity)]
                      || 8'(now - warp_stamp[macro][role][write_word[parity][macro][role]]) <= 8'(MERGED ? 36 : 28))
                else $error("flow: warp read to write interval over the bound");
            end
          end
        end
      end
    end
  end
`endif

endmodule
