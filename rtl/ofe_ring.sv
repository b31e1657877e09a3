// Ring node and register bank

module ofe_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic [3:0]  lanes,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        cfg_load,
  output logic        cfg_start,
  output logic [15:0] cfg_width,
  output logic [15:0] cfg_height,
  output logic [15:0] cfg_lambda,
  output logic [3:0]  cfg_reach,
  output logic [63:0] cfg_origin,
  input  logic        core_idle,
  input  logic        core_busy,
  input  logic [15:0] stat_reach,
  input  logic [15:0] stat_offset,
  input  logic [15:0] stat_sat,
  input  logic [15:0] stat_frames
);

  localparam logic [5:0]  NODE = 6'h2C;
  localparam logic [15:0] IDENTIFIER = 16'h0FE1;

  // Both transfers between the clocks are four-phase handshakes asked for by the side that receives
  // the data: the core asks for its register copy and the ring node asks for the status. The
  // answering side loads its data on the edge that raises the acknowledge and holds it until the
  // request falls. The asking side takes the data on the first edge on which it sees the
  // synchronized acknowledge, and raises a new request only after it has seen the acknowledge low.
  // A reset clears the request or acknowledge of its own side only. The answering side then changes
  // its data no earlier than the end of its reset, at least 40 ns later, while the asking side takes
  // a stale acknowledge within three of its cycles (30 ns at most), so either side can be reset
  // alone at any moment without a torn transfer.

  // Ring reset synchronizer
  logic ring_rst_released;
  logic ring_rst;

  ofe_sync ring_rst_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_rst_released)
  );

  assign ring_rst = !ring_rst_released;

  // Handshake signals and their synchronizers
  logic copy_req;
  logic copy_want;
  logic copy_ack;
  logic status_req;
  logic status_ack;
  logic copy_req_ring;
  logic copy_ack_core;
  logic status_req_core;
  logic status_ack_ring;
  logic [64:0] status_hold;

  ofe_sync copy_req_sync (
    .clk(ring_clk),
    .d(copy_req),
    .q(copy_req_ring)
  );

  ofe_sync copy_ack_sync (
    .clk(core_clk),
    .d(copy_ack),
    .q(copy_ack_core)
  );

  ofe_sync status_req_sync (
    .clk(core_clk),
    .d(status_req),
    .q(status_req_core)
  );

  ofe_sync status_ack_sync (
    .clk(ring_clk),
    .d(status_ack),
    .q(status_ack_ring)
  );

  // Ring input and four-stage forwarding path
  // Byte 0 leaves four edges after it arrived, when byte 3 is on the input, so the whole packet is
  // known before anything of it is changed.
  logic [1:0] alive;
  logic       take;
  logic [7:0] stage_data [3];
  logic [7:0] out_data;
  logic [3:0] stage_valid;
  logic [1:0] stage_position [3];
  logic [2:0] stage_answer;
  logic [1:0] in_position;

  assign take = ring_in_valid && alive[1];
  assign in_position = stage_valid[0] && stage_position[0] != 2'd3 ? stage_position[0] + 2'd1 : 2'd0;
  assign ring_out_data = out_data;
  assign ring_out_valid = stage_valid[3];

  // Ignore the input on the first two edges after the reset ends
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      alive <= 2'b00;
    end else begin
      alive <= {alive[0], 1'b1};
    end
  end

  // Decode the packet whose byte 0 is about to leave
  logic        complete;
  logic        hit;
  logic        hit_read;
  logic        hit_write;
  logic [7:0]  address;
  logic [15:0] write_value;
  logic [15:0] read_value;
  logic [15:0] answer_value;

  assign complete = stage_valid[2] && stage_position[2] == 2'd0 && stage_valid[1] && stage_valid[0] && take;
  assign hit = complete && !stage_data[2][7] && stage_data[2][5:0] == NODE;
  assign hit_read = hit && stage_data[2][6];
  assign hit_write = hit && !stage_data[2][6];
  assign address = stage_data[1];
  assign write_value = {ring_in_data, stage_data[0]};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage_valid <= 4'd0;
      stage_answer <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], take};
      stage_answer <= {stage_answer[1], stage_answer[0] || hit_read, hit_read};
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[0] <= ring_in_data;
    stage_data[1] <= stage_data[0];
    stage_data[2] <= stage_data[1];
    stage_position[0] <= in_position;
    stage_position[1] <= stage_position[0];
    stage_position[2] <= stage_position[1];
    if (hit_read) begin
      answer_value <= read_value;
    end
  end

  // Drive the output byte, reset so that the port never carries an unknown value
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_data <= 8'd0;
    end else if (hit) begin
      out_data <= stage_data[2] | 8'h80;
    end else if (stage_answer[2] && stage_position[2] == 2'd2) begin
      out_data <= answer_value[7:0];
    end else if (stage_answer[2]) begin
      out_data <= answer_value[15:8];
    end else begin
      out_data <= stage_data[2];
    end
  end

  // Register bank
  logic [15:0] frame_width;
  logic [15:0] frame_height;
  logic [15:0] lambda_value;
  logic [3:0]  reach;
  logic [15:0] origin [4];
  logic        start_write;

  assign start_write = hit_write && address == 8'h00 && write_value[0];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_width <= 16'd3840;
      frame_height <= 16'd2160;
      lambda_value <= 16'd64;
      reach <= 4'd2;
      for (int level = 0; level < 4; level++) begin
        origin[level] <= 16'd0;
      end
    end else if (hit_write) begin
      case (address)
        8'h02: frame_width <= write_value;
        8'h03: frame_height <= write_value;
        8'h04: lambda_value <= write_value;
        8'h05: reach <= write_value[3:0];
        8'h08: origin[3] <= write_value;
        8'h09: origin[2] <= write_value;
        8'h0A: origin[1] <= write_value;
        8'h0B: origin[0] <= write_value;
        default: ;
      endcase
    end
  end

  // Status copy in the ring domain
  logic        status_busy;
  logic [15:0] status_reach;
  logic [15:0] status_offset;
  logic [15:0] status_sat;
  logic [15:0] status_frames;
  logic        start_pending;
  logic        start_sent;

  always_comb begin
    case (address)
      8'h01: read_value = {14'd0, start_pending || start_sent, status_busy};
      8'h02: read_value = frame_width;
      8'h03: read_value = frame_height;
      8'h04: read_value = lambda_value;
      8'h05: read_value = {12'd0, reach};
      8'h08: read_value = origin[3];
      8'h09: read_value = origin[2];
      8'h0A: read_value = origin[1];
      8'h0B: read_value = origin[0];
      8'h10: read_value = status_reach;
      8'h11: read_value = status_offset;
      8'h12: read_value = status_sat;
      8'h13: read_value = status_frames;
      8'h1E: read_value = {12'd0, lanes};
      8'h1F: read_value = IDENTIFIER;
      default: read_value = 16'd0;
    endcase
  end

  // Snapshot and pending start
  // A start stays visible as pending until a status transfer that was asked for after the core
  // took it, so a poll never sees busy 0 and pending 0 while the frame is still starting.
  logic [115:0] snapshot;
  logic [115:0] bank;
  logic         answer_now;
  logic         cancel;
  logic         start_taken;
  logic         confirm_armed;
  logic         status_armed;
  logic         answer_start;
  logic         answer_copy;
  logic [115:0] answer_data;

  assign bank = {frame_width, frame_height, lambda_value, reach, origin[3], origin[2], origin[1], origin[0]};
  assign answer_now = copy_req_ring && !copy_ack;
  assign cancel = answer_now && copy_want;
  assign start_taken = answer_now && !copy_want && start_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      start_pending <= 1'b0;
    end else if (start_write && (cancel || !(start_pending || start_sent))) begin
      start_pending <= 1'b1;
    end else if (cancel || start_taken) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_write && (cancel || !(start_pending || start_sent))) begin
      snapshot <= bank;
    end
  end

  // Answer the core's request for its copy
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_ack <= 1'b0;
    end else if (answer_now) begin
      copy_ack <= 1'b1;
    end else if (!copy_req_ring) begin
      copy_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_now) begin
      answer_copy <= copy_want || start_pending;
      answer_start <= !copy_want && start_pending;
      answer_data <= copy_want ? bank : snapshot;
    end
  end

  // Ask the core for its status
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_req <= 1'b0;
      status_armed <= 1'b0;
    end else if (!status_req && !status_ack_ring) begin
      status_req <= 1'b1;
      status_armed <= confirm_armed;
    end else if (status_req && status_ack_ring) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_busy <= 1'b0;
      status_reach <= 16'd0;
      status_offset <= 16'd0;
      status_sat <= 16'd0;
      status_frames <= 16'd0;
    end else if (status_req && status_ack_ring) begin
      status_busy <= status_hold[64];
      status_reach <= status_hold[63:48];
      status_offset <= status_hold[47:32];
      status_sat <= status_hold[31:16];
      status_frames <= status_hold[15:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      start_sent <= 1'b0;
      confirm_armed <= 1'b0;
    end else begin
      if (cancel) begin
        start_sent <= 1'b0;
      end else if (start_taken) begin
        start_sent <= 1'b1;
      end else if (status_req && status_ack_ring && status_armed) begin
        start_sent <= 1'b0;
      end
      if (start_taken || cancel) begin
        confirm_armed <= 1'b0;
      end else if (start_sent && copy_ack && !copy_req_ring) begin
        confirm_armed <= 1'b1;
      end else if (status_req && status_ack_ring && status_armed) begin
        confirm_armed <= 1'b0;
      end
    end
  end

  // Core side: ask for a copy after a reset, or for a pending start while idle
  logic need_copy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_req <= 1'b0;
      copy_want <= 1'b1;
      need_copy <= 1'b1;
      cfg_load <= 1'b0;
      cfg_start <= 1'b0;
    end else begin
      cfg_load <= 1'b0;
      cfg_start <= 1'b0;
      if (!copy_req && !copy_ack_core && (need_copy || core_idle)) begin
        copy_req <= 1'b1;
        copy_want <= need_copy;
      end else if (copy_req && copy_ack_core) begin
        copy_req <= 1'b0;
        cfg_load <= answer_copy;
        cfg_start <= answer_start;
        if (copy_want) begin
          need_copy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (copy_req && copy_ack_core && answer_copy) begin
      {cfg_width, cfg_height, cfg_lambda, cfg_reach, cfg_origin} <= answer_data;
    end
  end

  // Core side: answer the status request

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_ack <= 1'b0;
    end else if (status_req_core && !status_ack) begin
      status_ack <= 1'b1;
    end else if (!status_req_core) begin
      status_ack <= 1'b0;
    end
  end

  // Hold the word through a core reset, because the ring node may still be taking it. The first
  // acknowledge after the reset loads a fresh word.
  always_ff @(posedge core_clk) begin
    if (status_req_core && !status_ack && !core_rst) begin
      status_hold <= {core_busy, stat_reach, stat_offset, stat_sat, stat_frames};
    end
  end

`ifndef SYNTHESIS
  // The checks start once the synchronized reset of their clock domain has been high and stay off
  // while it is high or unknown, so an unknown or random start state gives no message before the
  // reset synchronizer acts.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  start_when_idle: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    !cfg_start || core_idle);
`endif

endmodule
