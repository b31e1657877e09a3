// Flow SRAM slots and lane flow data

module ofe_sequencer_flow #(
  parameter int LANES = 4,
  parameter int COMMIT_LEAD = 16
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          strip_start,
  input  logic                          strip_done,
  input  logic                   [12:0] level_rows,
  input  logic                    [6:0] strip_width,
  input  logic                    [3:0] reach,
  input  logic                          pass_commit,
  input  logic                   [12:0] pass_row,

  // Lanes
  output logic [LANES-1:0]       [31:0] lane_flow,
  output logic [LANES-1:0]       [31:0] lane_old_flow,
  input  logic [LANES-1:0]              lane_upd_valid,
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

  // Keep two pass records by row parity, aged from the commit
  logic  [1:0]       record_valid;
  logic  [1:0][12:0] record_row;
  logic  [1:0] [7:0] record_age;
  logic        [7:0] pixel_lead;
  logic        [2:0] last_word;

  assign pixel_lead = 8'(COMMIT_LEAD + 1) + 8'(2 * reach);
  assign last_word = 3'((strip_width - 7'd1) >> 3);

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
      end else if (record_age[parity] != '1) begin
        record_age[parity] <= record_age[parity] + 8'd1;
      end
    end
  end

  // Place each record relative to its first pixel slot
  logic signed [9:0] record_rel [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      record_rel[parity] = 10'(record_age[parity]) - 10'(pixel_lead);
    end
  end

  // Count cycles for the interval checks
  logic [7:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 8'd1;
    end
  end

  // Read requests of the lanes, two per lane (0 warp, 1 old), with their slack in cycles
  logic [LANES-1:0][1:0]       read_request;
  logic [LANES-1:0][1:0]       read_macro;
  logic [LANES-1:0][1:0] [5:0] read_addr;
  logic [LANES-1:0][1:0] [3:0] read_slack;
  logic [LANES-1:0][1:0]       read_grant;

  // Pinned writes of the lanes
  logic [LANES-1:0]            write_now;
  logic [LANES-1:0]            write_macro;
  logic [LANES-1:0]      [5:0] write_addr;
  logic [LANES-1:0]    [255:0] write_data;

  // Read data returning 3 cycles after the decision: valid, lane, stream (0 warp, 1 old, 2 drain)
  logic [2:0]       return_valid [2];
  logic [2:0] [1:0] return_lane [2];
  logic [2:0] [1:0] return_kind [2];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    // Lanes 0 and 1 share no macro, nor do 2 and 3. On each macro the lane of the first pair writes at
    // t0 + 8i + 25 straight from the lane's result, the other at + 26 from its assembled word.
    localparam bit SECOND = lane >= 2;
    localparam int WRITE_DECIDE = SECOND ? 25 : 24;

    // Warp stream: row R - 3k, word i needed from t0 + 8i
    logic [12:0]        warp_pass;
    logic  [2:0]        warp_word;
    logic               warp_present;
    logic signed [13:0] warp_row;
    logic               warp_inside;
    logic signed [9:0]  warp_rel;
    logic signed [9:0]  warp_release;
    logic signed [9:0]  warp_deadline;

    always_comb begin
      warp_present = record_valid[warp_pass[0]] && record_row[warp_pass[0]] == warp_pass;
      warp_row = 14'(warp_pass) - 14'(3 * lane);
      warp_inside = warp_row >= 0 && warp_row < 14'(level_rows);
      warp_rel = record_rel[warp_pass[0]];
      warp_deadline = 10'(8 * warp_word) - 10'sd3;
      if (warp_word == last_word) begin
        warp_release = 10'(8 * warp_word) - (SECOND ? 10'sd3 : 10'sd4);
      end else begin
        warp_release = 10'(8 * warp_word) - (SECOND ? 10'sd11 : 10'sd12);
      end
      read_request[lane][0] = warp_present && warp_inside && warp_rel >= warp_release;
      read_macro[lane][0] = warp_row[0];
      read_addr[lane][0] = {warp_row[3:1], warp_word};
      read_slack[lane][0] = (warp_rel >= warp_deadline) ? 4'd0 : 4'(warp_deadline - warp_rel);
    end

    always_ff @(posedge clk) begin
      if (rst || strip_start) begin
        warp_pass <= '0;
        warp_word <= '0;
      end else if (warp_present && (!warp_inside || (read_grant[lane][0] && warp_word == last_word))) begin
        warp_pass <= warp_pass + 13'd1;
        warp_word <= '0;
      end else if (read_grant[lane][0]) begin
        warp_word <= warp_word + 3'd1;
      end
    end

    // Old stream: row R - 3k - 2, word i needed from t0 + 8i + 14
    logic [12:0]        old_pass;
    logic  [2:0]        old_word;
    logic               old_present;
    logic signed [13:0] old_row;
    logic               old_inside;
    logic signed [9:0]  old_rel;
    logic signed [9:0]  old_release;
    logic signed [9:0]  old_deadline;

    always_comb begin
      old_present = record_valid[old_pass[0]] && record_row[old_pass[0]] == old_pass;
      old_row = 14'(old_pass) - 14'(3 * lane + 2);
      old_inside = old_row >= 0 && old_row < 14'(level_rows);
      old_rel = record_rel[old_pass[0]];
      old_release = 10'(8 * old_word) + (SECOND ? 10'sd3 : 10'sd2);
      old_deadline = 10'(8 * old_word) + 10'sd10;
      read_request[lane][1] = old_present && old_inside && old_rel >= old_release;
      read_macro[lane][1] = old_row[0];
      read_addr[lane][1] = {old_row[3:1], old_word};
      read_slack[lane][1] = (old_rel >= old_deadline) ? 4'd0 : 4'(old_deadline - old_rel);
    end

    always_ff @(posedge clk) begin
      if (rst || strip_start) begin
        old_pass <= '0;
        old_word <= '0;
      end else if (old_present && (!old_inside || (read_grant[lane][1] && old_word == last_word))) begin
        old_pass <= old_pass + 13'd1;
        old_word <= '0;
      end else if (read_grant[lane][1]) begin
        old_word <= old_word + 3'd1;
      end
    end

    // Buffer two words per stream in fetch order
    logic              warp_put_index;
    logic              warp_get_index;
    logic              old_put_index;
    logic              old_get_index;
    logic [1:0][255:0] warp_buffer;
    logic [1:0]        warp_full;
    logic              warp_put;
    logic              warp_get;
    logic [255:0]      old_buffer [2];
    logic [1:0]        old_full;
    logic              old_put;
    logic              old_get;
    logic              arrive_warp;
    logic              arrive_old;
    logic [255:0]      warp_data;
    logic [255:0]      old_data;

    // Returning words, by stream; the warp and old words of one lane may arrive together from both macros
    always_comb begin
      arrive_warp = 1'b0;
      arrive_old = 1'b0;
      warp_data = flow_sram_rdata[0];
      old_data = flow_sram_rdata[0];
      for (int macro = 0; macro < 2; macro++) begin
        if (return_valid[macro][2] && return_lane[macro][2] == 2'(lane)) begin
          if (return_kind[macro][2] == 2'd0) begin
            arrive_warp = 1'b1;
            warp_data = flow_sram_rdata[macro];
          end
          if (return_kind[macro][2] == 2'd1) begin
            arrive_old = 1'b1;
            old_data = flow_sram_rdata[macro];
          end
        end
      end
    end

    // Consumers: the warp pixel x at t0 + x, the old pixel p into its register at t0 + p + 13
    logic               warp_side;
    logic signed [9:0]  warp_use;
    logic signed [13:0] warp_use_row;
    logic               warp_use_on;
    logic               old_side;
    logic signed [9:0]  old_use;
    logic signed [13:0] old_use_row;
    logic               old_use_on;
    logic               warp_bypass;
    logic               old_bypass;
    logic [31:0]        old_value;

    always_comb begin
      warp_side = record_valid[1] && record_rel[1] >= 0 && record_rel[1] <= 10'sd63;
      warp_use = record_rel[warp_side];
      warp_use_row = 14'(record_row[warp_side]) - 14'(3 * lane);
      warp_use_on = record_valid[warp_side] && warp_use >= 0 && warp_use[9:3] <= 7'(last_word)
                    && warp_use_row >= 0 && warp_use_row < 14'(level_rows);
      warp_get = warp_use_on && warp_use[2:0] == 3'd7;
      warp_bypass = !warp_full[warp_get_index] && arrive_warp;

      old_side = record_valid[1] && record_rel[1] >= 10'sd13 && record_rel[1] <= 10'sd76;
      old_use = record_rel[old_side] - 10'sd13;
      old_use_row = 14'(record_row[old_side]) - 14'(3 * lane + 2);
      old_use_on = record_valid[old_side] && old_use >= 0 && old_use[9:3] <= 7'(last_word)
                   && old_use_row >= 0 && old_use_row < 14'(level_rows);
      old_get = old_use_on && old_use[2:0] == 3'd7;
      old_bypass = !old_full[old_get_index] && arrive_old;

      if (warp_bypass) begin
        lane_flow[lane] = warp_data[32 * warp_use[2:0] +: 32];
      end else begin
        lane_flow[lane] = warp_buffer[warp_get_index][32 * warp_use[2:0] +: 32];
      end
      if (old_bypass) begin
        old_value = old_data[32 * old_use[2:0] +: 32];
      end else begin
        old_value = old_buffer[old_get_index][32 * old_use[2:0] +: 32];
      end
    end

    assign warp_put = arrive_warp;
    assign old_put = arrive_old;

    always_ff @(posedge clk) begin
      if (rst || strip_start) begin
        warp_full <= '0;
        old_full <= '0;
        warp_put_index <= 1'b0;
        warp_get_index <= 1'b0;
        old_put_index <= 1'b0;
        old_get_index <= 1'b0;
      end else begin
        if (warp_put) begin
          warp_put_index <= !warp_put_index;
        end
        if (warp_get) begin
          warp_get_index <= !warp_get_index;
        end
        if (old_put) begin
          old_put_index <= !old_put_index;
        end
        if (old_get) begin
          old_get_index <= !old_get_index;
        end
        for (int index = 0; index < 2; index++) begin
          if (warp_put && warp_put_index == index[0]) begin
            warp_full[index] <= 1'b1;
          end else if (warp_get && warp_get_index == index[0]) begin
            warp_full[index] <= 1'b0;
          end
          if (old_put && old_put_index == index[0]) begin
            old_full[index] <= 1'b1;
          end else if (old_get && old_get_index == index[0]) begin
            old_full[index] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (warp_put) begin
        warp_buffer[warp_put_index] <= warp_data;
      end
      if (old_put) begin
        old_buffer[old_put_index] <= old_data;
      end
    end

    // Old pixel to the lane at t0 + p + 14, and again three cycles later for the pixels beyond the strip
    logic [2:0][31:0] old_delay;

    always_ff @(posedge clk) begin
      lane_old_flow[lane] <= old_value;
      old_delay <= {old_delay[1:0], lane_old_flow[lane]};
    end

    // Write stream: pixel p leaves the lane at t0 + p + 17
    logic               write_side;
    logic signed [9:0]  write_use;
    logic signed [9:0]  write_slot;
    logic signed [13:0] write_row;
    logic               write_inside;
    logic [31:0]        write_value;
    logic [7:0][31:0]   assembly;

    always_comb begin
      write_side = record_valid[1] && record_rel[1] >= 10'sd17 && record_rel[1] <= 10'sd82;
      write_use = record_rel[write_side] - 10'sd17;
      write_row = 14'(record_row[write_side]) - 14'(3 * lane + 2);
      write_inside = record_valid[write_side] && write_row >= 0 && write_row < 14'(level_rows);
      write_value = lane_upd_valid[lane] ? lane_upd_flow[lane] : old_delay[2];
      write_slot = write_use - 10'(WRITE_DECIDE - 24);
      write_now[lane] = write_inside && write_slot >= 0 && write_slot[2:0] == 3'd7
                        && write_slot[9:3] <= 7'(last_word);
      write_macro[lane] = write_row[0];
      write_addr[lane] = {write_row[3:1], write_slot[5:3]};
      if (SECOND) begin
        write_data[lane] = assembly;
      end else begin
        write_data[lane] = {write_value, assembly[6:0]};
      end
    end

    always_ff @(posedge clk) begin
      assembly[write_use[2:0]] <= write_value;
    end

    // Count rows finished by the last iteration
    if (lane == LANES - 1) begin : final_rows
      always_ff @(posedge clk) begin
        if (rst || strip_start) begin
          rows_final <= '0;
        end else if (write_now[lane] && write_slot[5:3] == last_word) begin
          rows_final <= 13'(write_row) + 13'd1;
        end
      end
    end

    // Read stamps for the interval checks
    logic [7:0][7:0] old_stamp;
    logic [7:0][7:0] warp_stamp;
    logic      [2:0] newest_word;

    always_ff @(posedge clk) begin
      if (read_grant[lane][0]) begin
        warp_stamp[warp_word] <= now;
      end
      if (read_grant[lane][1]) begin
        old_stamp[old_word] <= now;
      end
    end

    assign newest_word = (write_slot[5:3] == last_word) ? last_word : write_slot[5:3] + 3'd1;

    // Check the warp read deadline
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(warp_present && warp_inside && warp_rel > warp_deadline));
      end
    end
    // Check the old read deadline
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(old_present && old_inside && old_rel > old_deadline));
      end
    end
    // Check that each warp pixel finds its word
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(warp_use_on && !warp_full[warp_get_index] && !(arrive_warp && warp_use[2:0] == 3'd0)));
      end
    end
    // Check that each old pixel finds its word
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(old_use_on && !old_full[old_get_index] && !(arrive_old && old_use[2:0] == 3'd0)));
      end
    end
    // Check that no warp word is overwritten before use
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(warp_put && warp_full[warp_put_index] && !(warp_get && warp_get_index == warp_put_index)));
      end
    end
    // Check that no old word is overwritten before use
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(old_put && old_full[old_put_index] && !(old_get && old_get_index == old_put_index)));
      end
    end
    // Check the lane's result timing
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write_inside && write_use >= 0 && write_use <= 10'sd63) || lane_upd_valid[lane] == (write_use < 10'(strip_width)));
      end
    end
    // Check the old read to write interval
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!write_now[lane] || 8'(now - old_stamp[write_slot[5:3]]) <= 8'd22);
      end
    end
    // Check the warp read to write interval. Where row R - 3k lies below the frame, the window's newest
    // row was read a pass earlier, so those windows are left out.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!write_now[lane] || write_row + 14'sd2 >= 14'(level_rows) || 8'(now - warp_stamp[newest_word]) <= 8'd28);
      end
    end
  end

  // Macro slots: pinned lane writes, then the lane reads by earliest deadline, then drain, then load
  logic [1:0]       decide_ce;
  logic [1:0]       decide_we;
  logic [1:0] [5:0] decide_addr;
  logic [1:0]       decide_return;
  logic [1:0] [1:0] decide_lane;
  logic [1:0] [1:0] decide_kind;
  logic [1:0]       load_take;
  logic [1:0] [2:0] write_count;
  logic             found;
  logic       [3:0] best_slack;
  logic       [1:0] best_lane;
  logic             best_kind;

  always_comb begin
    read_grant = '0;
    drain_ready = 1'b0;
    load_ready = 1'b0;
    for (int macro = 0; macro < 2; macro++) begin
      decide_ce[macro] = 1'b0;
      decide_we[macro] = 1'b0;
      decide_addr[macro] = '0;
      decide_return[macro] = 1'b0;
      decide_lane[macro] = '0;
      decide_kind[macro] = '0;
      load_take[macro] = 1'b0;
      write_count[macro] = '0;

      for (int lane = 0; lane < LANES; lane++) begin
        if (write_now[lane] && write_macro[lane] == macro[0]) begin
          write_count[macro] = write_count[macro] + 3'd1;
          decide_ce[macro] = 1'b1;
          decide_we[macro] = 1'b1;
          decide_addr[macro] = write_addr[lane];
          decide_lane[macro] = 2'(lane);
        end
      end

      found = 1'b0;
      best_slack = '1;
      best_lane = '0;
      best_kind = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int kind = 0; kind < 2; kind++) begin
          if (read_request[lane][kind] && read_macro[lane][kind] == macro[0]
              && (!found || read_slack[lane][kind] < best_slack)) begin
            found = 1'b1;
            best_slack = read_slack[lane][kind];
            best_lane = 2'(lane);
            best_kind = kind[0];
          end
        end
      end

      if (!decide_ce[macro]) begin
        if (found) begin
          read_grant[best_lane][best_kind] = 1'b1;
          decide_ce[macro] = 1'b1;
          decide_addr[macro] = read_addr[best_lane][best_kind];
          decide_return[macro] = 1'b1;
          decide_lane[macro] = best_lane;
          decide_kind[macro] = {1'b0, best_kind};
        end else if (drain_valid && drain_row[0] == macro[0]) begin
          drain_ready = 1'b1;
          decide_ce[macro] = 1'b1;
          decide_addr[macro] = {drain_row[3:1], drain_word};
          decide_return[macro] = 1'b1;
          decide_kind[macro] = 2'd2;
        end else if (load_valid && load_row[0] == macro[0]) begin
          load_take[macro] = 1'b1;
          load_ready = 1'b1;
          decide_ce[macro] = 1'b1;
          decide_we[macro] = 1'b1;
          decide_addr[macro] = {load_row[3:1], load_word};
        end
      end
    end
  end

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      flow_sram_ce <= '0;
      for (int macro = 0; macro < 2; macro++) begin
        return_valid[macro] <= '0;
      end
    end else begin
      flow_sram_ce <= decide_ce;
      for (int macro = 0; macro < 2; macro++) begin
        return_valid[macro] <= {return_valid[macro][1:0], decide_return[macro]};
      end
    end
  end

  always_ff @(posedge clk) begin
    flow_sram_we <= decide_we;
    flow_sram_addr <= decide_addr;
    for (int macro = 0; macro < 2; macro++) begin
      flow_sram_wdata[macro] <= load_take[macro] ? load_data : write_data[decide_lane[macro]];
      return_lane[macro] <= {return_lane[macro][1:0], decide_lane[macro]};
      return_kind[macro] <= {return_kind[macro][1:0], decide_kind[macro]};
    end
  end

  // Pass drained words to the flow writer
  always_comb begin
    drain_data_valid = 1'b0;
    drain_data = flow_sram_rdata[0];
    for (int macro = 0; macro < 2; macro++) begin
      if (return_valid[macro][2] && return_kind[macro][2] == 2'd2) begin
        drain_data_valid = 1'b1;
        drain_data = flow_sram_rdata[macro];
      end
    end
  end

  logic unused_rows;

  assign unused_rows = ^{load_row[12:4], drain_row[12:4]};

  for (genvar macro = 0; macro < 2; macro++) begin : checks
    // Check that the pinned writes never meet
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (write_count[macro] <= 3'd1);
      end
    end
  end

endmodule
