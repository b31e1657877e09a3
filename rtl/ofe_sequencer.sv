// Frame, strip and pass sequencer

module ofe_sequencer #(
  parameter int LANES = 4,
  parameter int COMMIT_LEAD = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Register copy and status
  input  logic                          cfg_load,
  input  logic                          cfg_start,
  input  logic                   [15:0] cfg_width,
  input  logic                   [15:0] cfg_height,
  input  logic                   [15:0] cfg_lambda,
  input  logic                    [3:0] cfg_reach,
  input  logic                   [63:0] cfg_origin,
  output logic                          core_idle,
  output logic                          core_busy,
  output logic                   [15:0] stat_reach,
  output logic                   [15:0] stat_offset,
  output logic                   [15:0] stat_sat,
  output logic                   [15:0] stat_frames,

  // Strip parameters, held through the strip
  output logic                          strip_start,
  output logic                          strip_level3,
  output logic                   [11:0] strip_x0,
  output logic                    [6:0] strip_width,
  output logic                   [12:0] level_rows,
  output logic                   [12:0] unit_rows,        // copy for the seed and tensor units
  output logic                          unit_start,       // copy for the loader, seed and tensor units
  output logic                          seed_start,       // strip start at level 3
  output logic                   [12:0] stream_rows,      // copy for the loader and the flow writer
  output logic                   [15:0] lambda,
  output logic                    [3:0] reach,
  output logic signed             [7:0] origin_x,
  output logic signed             [7:0] origin_y,

  // Readiness of the next pass
  input  logic                   [12:0] band_pairs_done,
  input  logic                   [12:0] tmpl_rows_done,
  input  logic                   [12:0] tens_rows_done,
  input  logic                   [12:0] flow_rows_loaded,
  input  logic                          offset_valid,
  input  logic signed             [5:0] offset_dxc,
  input  logic signed             [4:0] offset_dyc,
  input  logic                          offset_clamped,
  output logic                          offset_pop,
  input  logic                          strip_finished,
  output logic                          strip_done,

  // Pass record, valid with pass_commit; the first fill cycle follows COMMIT_LEAD cycles later
  output logic                          pass_commit,
  output logic                          pass_mini,
  output logic                   [12:0] pass_row,
  output logic                    [6:0] pass_band_start,
  output logic                    [5:0] pass_band_slot,
  output logic                    [4:0] pass_rf_base,

  // Lane pixel slots
  output logic [LANES-1:0]              lane_pass_start,
  output logic [LANES-1:0]              lane_pixel_valid,
  output logic [LANES-1:0]        [6:0] lane_pixel_x,
  output logic [LANES-1:0]              lane_pixel_iteration,
  output logic [LANES-1:0]       [13:0] lane_row_y,
  output logic [LANES-1:0]       [12:0] lane_level_rows,
  output logic [LANES-1:0]        [6:0] lane_strip_width,
  output logic [LANES-1:0]       [11:0] lane_strip_x0,
  output logic [LANES-1:0]       [12:0] lane_dx,
  output logic [LANES-1:0]       [12:0] lane_dy,
  output logic [LANES-1:0]        [3:0] lane_reach,
  output logic [LANES-1:0]        [4:0] lane_rf_base,
  output logic [LANES-1:0]              lane_enable,

  // Events counted for the status registers
  input  logic [LANES-1:0]              lane_reach_miss,
  input  logic [LANES-1:0]              lane_upd_sat
);

  // With two lanes a pass has 128 pixel slots, two per column, and four drain slots for the last two
  // columns. A pass that follows at 128 cycles takes the drain slots over and completes those columns
  // in its own first slots, so a strip ends with a pass of four slots.
  localparam bit MERGED = LANES == 2;
  localparam int LANE_TAIL = MERGED ? 160 : 96;
  localparam int SLOT_LAST = MERGED ? 131 : 65;

  // Cycles from the last commit until every unit is done with the strip's last pass (at r = 14)
  localparam int STRIP_TAIL = 160;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    STRIP,
    PASSES,
    FINISH
  } state_t;

  state_t state;

  // The strip's end is taken a cycle late, so that flow-out's ready does not reach the frame counters
  logic strip_ended;

  always_ff @(posedge clk) begin
    strip_ended <= strip_finished;
  end

  // Latch the register copy
  logic [15:0] frame_width;
  logic [15:0] frame_height;
  logic [63:0] frame_origin;
  logic  [1:0] level;
  logic [12:0] level_width;

  logic config_load;
  logic config_clock;

  assign config_load = cfg_load && cfg_start && state == IDLE;

  ofe_clock_gate u_config_gate (.clk(clk), .enable(config_load), .scan_en(scan_en), .gclk(config_clock));

  always_ff @(posedge config_clock) begin
    frame_width <= cfg_width;
    frame_height <= cfg_height;
    frame_origin <= cfg_origin;
    lambda <= cfg_lambda;
    reach <= (cfg_reach == 4'd15) ? 4'd14 : cfg_reach;
  end

  // Step through levels and strips
  logic [12:0] x0_next;
  logic [12:0] strip_rest;
  logic        last_level;
  logic        last_strip;

  assign last_level = level == 2'd0;
  assign x0_next = 13'(strip_x0) + 13'd64;
  // The strip origin changes only on leaving FINISH, which lasts for the strip tail
  always_ff @(posedge clk) begin
    last_strip <= x0_next >= level_width;
  end
  assign strip_rest = level_width - 13'(strip_x0);

  logic [12:0] pass_next;
  logic [12:0] pass_last;
  logic  [7:0] since_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      core_busy <= 1'b0;
      core_idle <= 1'b0;
      strip_start <= 1'b0;
      unit_start <= 1'b0;
      seed_start <= 1'b0;
      strip_done <= 1'b0;
      stat_frames <= '0;
      level <= 2'd3;
    end else begin
      strip_start <= 1'b0;
      unit_start <= 1'b0;
      seed_start <= 1'b0;
      strip_done <= 1'b0;
      core_idle <= state == IDLE && !(cfg_load && cfg_start);
      case (state)
        IDLE: begin
          if (cfg_load && cfg_start) begin
            state <= SETUP;
            core_busy <= 1'b1;
            level <= 2'd3;
            strip_x0 <= '0;
          end
        end
        SETUP: begin
          level_width <= 13'(frame_width >> level);
          level_rows <= 13'(frame_height >> level);
          unit_rows <= 13'(frame_height >> level);
          stream_rows <= 13'(frame_height >> level);
          origin_x <= frame_origin[16 * level +: 8];
          origin_y <= frame_origin[16 * level + 8 +: 8];
          strip_level3 <= level == 2'd3;
          state <= STRIP;
        end
        STRIP: begin
          strip_width <= (strip_rest >= 13'd64) ? 7'd64 : 7'(strip_rest);
          pass_last <= level_rows + (MERGED ? 13'd11 : 13'd10);
          strip_start <= 1'b1;
          unit_start <= 1'b1;
          seed_start <= strip_level3;
          state <= PASSES;
        end
        PASSES: begin
          if (pass_commit && pass_row == pass_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (strip_ended && since_commit >= 8'(STRIP_TAIL)) begin
            strip_done <= 1'b1;
            if (!last_strip) begin
              strip_x0 <= 12'(x0_next);
              state <= STRIP;
            end else if (!last_level) begin
              strip_x0 <= '0;
              level <= level - 2'd1;
              state <= SETUP;
            end else begin
              state <= IDLE;
              core_busy <= 1'b0;
              stat_frames <= stat_frames + 16'd1;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Derive the pass length
  logic [7:0] pass_cycles;
  logic [6:0] fill_columns;

  assign fill_columns = 7'd65 + 7'(2 * reach);

  if (MERGED) begin : two_lanes
    assign pass_cycles = (reach <= 4'd7) ? 8'd128 : 8'd100 + 8'(4 * reach);
  end else begin : four_lanes
    assign pass_cycles = (reach == 4'd0) ? 8'd66 : 8'(fill_columns);
  end

  // Register the readiness of the next pass. With two lanes a pass follows the one before by 128 cycles
  // or by at least 135 but not 147 or 148. From 129 to 131 cycles it would cut the drain slots short,
  // and from 132 to 134 and at 147 and 148 the last flow writes of the pass before would leave no slot
  // for the first reads of the new one.
  logic [12:0] tmpl_need;
  logic [12:0] tens_need;
  logic [12:0] flow_need;
  logic        band_ready;
  logic        tmpl_ready;
  logic        tens_ready;
  logic        flow_ready;
  logic        offset_ready;
  logic        gap_ready;

  // Needs are registered; the readiness flags then trail a commit by two cycles, well inside a pass
  always_ff @(posedge clk) begin
    tmpl_need <= (pass_next + 13'd1 < level_rows) ? pass_next + 13'd1 : level_rows;
    tens_need <= (pass_next < 13'd2) ? 13'd0 : ((pass_next - 13'd1 < level_rows) ? pass_next - 13'd1 : level_rows);
  end

  assign flow_need = tmpl_need;

  always_ff @(posedge clk) begin
    band_ready <= band_pairs_done >= pass_next + 13'd37 || pass_next + 13'd37 > level_rows + 13'd47;
    tmpl_ready <= tmpl_rows_done >= tmpl_need;
    tens_ready <= tens_rows_done >= tens_need;
    flow_ready <= flow_rows_loaded >= flow_need;
    offset_ready <= offset_valid || pass_next >= level_rows;
    gap_ready <= 9'(since_commit) + 9'd1 >= 9'(pass_cycles)
                 && !(MERGED && ((since_commit >= 8'd128 && since_commit <= 8'd133) || since_commit == 8'd146
                                 || since_commit == 8'd147));
  end

  // Commit the next pass
  logic               commit;
  logic signed  [5:0] held_dxc;
  logic signed  [4:0] held_dyc;
  logic               held_clamped;
  logic signed  [5:0] commit_dxc;
  logic signed  [4:0] commit_dyc;
  logic               commit_clamped;
  logic         [5:0] row_slot;
  logic         [6:0] slot_sum;
  logic         [4:0] rf_base_next;
  logic signed  [5:0] pass_dxc;
  logic signed  [4:0] pass_dyc;
  logic               pass_clamped;

  logic [1:0] strip_settle;
  logic pass_inside;

  // Commits are at least a pass apart and never in the three cycles after a strip start, so these
  // registered values are current whenever a commit can happen.
  always_ff @(posedge clk) begin
    strip_settle <= {strip_settle[0], strip_start};
    pass_inside <= pass_next < level_rows;
  end

  assign commit = state == PASSES && !strip_start && strip_settle == '0 && !pass_commit && band_ready && tmpl_ready && tens_ready && flow_ready
                  && offset_ready && gap_ready;
  assign offset_pop = commit && pass_inside;
  assign commit_dxc = pass_inside ? offset_dxc : held_dxc;
  assign commit_dyc = pass_inside ? offset_dyc : held_dyc;
  assign commit_clamped = pass_inside ? offset_clamped : held_clamped;
  assign slot_sum = 7'(row_slot) + 7'd10 + 7'(commit_dyc);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_commit <= 1'b0;
      pass_mini <= 1'b0;
      since_commit <= '1;
      rf_base_next <= '0;
    end else begin
      pass_commit <= commit;
      pass_mini <= commit && MERGED && pass_next == pass_last;
      if (commit) begin
        since_commit <= 8'd1;
        rf_base_next <= rf_base_next + 5'(fill_columns);
      end else if (since_commit != '1) begin
        since_commit <= since_commit + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strip_start) begin
      pass_next <= '0;
      row_slot <= '0;
    end else if (commit) begin
      pass_next <= pass_next + 13'd1;
      row_slot <= (row_slot == 6'd39) ? 6'd0 : row_slot + 6'd1;
    end
    if (offset_pop) begin
      held_dxc <= offset_dxc;
      held_dyc <= offset_dyc;
      held_clamped <= offset_clamped;
    end
    if (commit) begin
      pass_row <= pass_next;
      pass_dxc <= commit_dxc;
      pass_dyc <= commit_dyc;
      pass_clamped <= commit_clamped;
      pass_band_start <= 7'(7'sd32 + 7'(commit_dxc) - 7'(reach));
      pass_band_slot <= (slot_sum >= 7'd40) ? 6'(slot_sum - 7'd40) : 6'(slot_sum);
      pass_rf_base <= rf_base_next;
    end
  end

  // Count down to the first pixel slot, t0 = commit + COMMIT_LEAD + 2r + 1
  logic  [6:0] slot_wait;
  logic        slot_armed;
  logic  [7:0] slot_x;
  logic        slot_active;
  logic [12:0] slot_row;
  logic [12:0] slot_dx;
  logic [12:0] slot_dy;
  logic  [4:0] slot_rf_base;
  logic  [7:0] lane_tail;
  logic        slot_mini;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_armed <= 1'b0;
      slot_active <= 1'b0;
      lane_tail <= '0;
    end else begin
      if (pass_commit) begin
        slot_armed <= 1'b1;
        slot_mini <= pass_mini;
        slot_wait <= 7'(COMMIT_LEAD - 1) + 7'(2 * reach);
        lane_tail <= 8'(COMMIT_LEAD + LANE_TAIL) + 8'(2 * reach);
      end else begin
        if (slot_armed) begin
          slot_wait <= slot_wait - 7'd1;
        end
        if (lane_tail != '0) begin
          lane_tail <= lane_tail - 8'd1;
        end
      end
      if (slot_armed && slot_wait == 7'd0 && !pass_commit) begin
        slot_armed <= 1'b0;
        slot_active <= 1'b1;
        slot_x <= '0;
      end else if (slot_active) begin
        slot_x <= slot_x + 8'd1;
        if (slot_x == 8'(SLOT_LAST) || (slot_mini && slot_x == 8'd3)) begin
          slot_active <= 1'b0;
        end
      end
    end
  end

  logic slot_clock;

  ofe_clock_gate u_slot_gate (.clk(clk), .enable(pass_commit), .scan_en(scan_en), .gclk(slot_clock));

  always_ff @(posedge slot_clock) begin
    slot_row <= pass_row;
    slot_dx <= 13'(pass_dxc) + 13'(origin_x);
    slot_dy <= 13'(pass_dyc) + 13'(origin_y);
    slot_rf_base <= pass_rf_base;
  end

  // Pass parameters, held from the first slot until the next pass loads them
  logic slot_first;

  assign slot_first = slot_armed && slot_wait == 7'd0 && !pass_commit;

  logic [12:0] lane_row;
  logic [12:0] lane_dx_value;
  logic [12:0] lane_dy_value;
  logic  [4:0] lane_base;

  logic lane_clock;

  ofe_clock_gate u_lane_gate (.clk(clk), .enable(slot_first), .scan_en(scan_en), .gclk(lane_clock));

  always_ff @(posedge lane_clock) begin
    lane_row <= slot_row;
    lane_dx_value <= slot_dx;
    lane_dy_value <= slot_dy;
    lane_base <= slot_rf_base;
  end

  // Slots of role 0 (lanes 0 and 1) and, two cycles later, role 1 (lanes 2 and 3)
  logic [2:0] role_valid;
  logic [2:0] role_start;
  logic [2:0] [6:0] role_x;
  logic       role_iteration;
  logic       lanes_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      role_valid <= '0;
      role_start <= '0;
      lanes_on <= 1'b1;
    end else begin
      role_valid <= {role_valid[1:0], slot_first || (slot_active && slot_x != 8'(SLOT_LAST)
                                                                  && !(slot_mini && slot_x == 8'd3))};
      role_start <= {role_start[1:0], slot_first};
      lanes_on <= lane_tail != '0 || slot_armed || slot_active;
    end
  end

  always_ff @(posedge clk) begin
    if (MERGED) begin
      role_x <= {role_x[1:0], slot_first ? 7'd0 : 7'((slot_x + 8'd1) >> 1)};
      role_iteration <= !slot_first && !slot_x[0];
    end else begin
      role_x <= {role_x[1:0], slot_first ? 7'd0 : 7'(slot_x + 8'd1)};
      role_iteration <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int STAGE = (lane >= 2 && !MERGED) ? 2 : 0;

    assign lane_pixel_valid[lane] = role_valid[STAGE];
    assign lane_pass_start[lane] = role_start[STAGE];
    assign lane_pixel_x[lane] = role_x[STAGE];
    assign lane_pixel_iteration[lane] = role_iteration;
    assign lane_row_y[lane] = 14'(lane_row) - 14'(3 * lane);
    assign lane_level_rows[lane] = level_rows;
    assign lane_strip_width[lane] = strip_width;
    assign lane_strip_x0[lane] = strip_x0;
    assign lane_dx[lane] = lane_dx_value;
    assign lane_dy[lane] = lane_dy_value;
    assign lane_reach[lane] = reach;
    assign lane_rf_base[lane] = lane_base;
    assign lane_enable[lane] = lanes_on;
  end

  // Count events of the running frame and publish them when it completes
  logic  [2:0] reach_count;
  logic  [2:0] sat_count;
  logic  [2:0] reach_events;
  logic  [2:0] sat_events;
  logic        offset_event;
  logic [15:0] frame_reach;
  logic [15:0] frame_offset;
  logic [15:0] frame_sat;
  logic [16:0] reach_sum;
  logic [16:0] sat_sum;
  logic        frame_end;

  always_comb begin
    reach_count = '0;
    sat_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      reach_count = reach_count + 3'(lane_reach_miss[lane]);
      sat_count = sat_count + 3'(lane_upd_sat[lane]);
    end
  end

  always_ff @(posedge clk) begin
    reach_events <= reach_count;
    sat_events <= sat_count;
    offset_event <= pass_commit && pass_clamped && !pass_mini;
  end

  assign reach_sum = 17'(frame_reach) + 17'(reach_events);
  assign sat_sum = 17'(frame_sat) + 17'(sat_events);
  assign frame_end = state == FINISH && strip_ended && since_commit >= 8'(STRIP_TAIL) && last_strip && last_level;

  always_ff @(posedge clk) begin
    if (rst || (cfg_load && cfg_start && state == IDLE)) begin
      frame_reach <= '0;
      frame_sat <= '0;
      frame_offset <= '0;
    end else begin
      frame_reach <= reach_sum[16] ? 16'hFFFF : reach_sum[15:0];
      frame_sat <= sat_sum[16] ? 16'hFFFF : sat_sum[15:0];
      if (offset_event && frame_offset != 16'hFFFF) begin
        frame_offset <= frame_offset + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_reach <= '0;
      stat_sat <= '0;
      stat_offset <= '0;
    end else if (frame_end) begin
      stat_reach <= frame_reach;
      stat_sat <= frame_sat;
      stat_offset <= frame_offset;
    end
  end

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

  // Check that with two lanes a pass never follows the one before at a forbidden distance
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_seen && MERGED && commit && since_commit != '1) begin
      assert (!((since_commit >= 8'd129 && since_commit <= 8'd134) || since_commit == 8'd147 || since_commit == 8'd148))
        else $error("sequencer: pass follows the one before by %0d cycles", since_commit);
    end
  end
`endif

endmodule
