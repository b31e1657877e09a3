// Template and tensor SRAM ports

module ofe_sequencer_table #(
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

  // Tensor unit
  input  logic                          tmpl_req,
  input  logic                          tmpl_we,
  input  logic                          tmpl_macro,
  input  logic                    [5:0] tmpl_addr,
  input  logic                  [255:0] tmpl_wdata,
  output logic                          tmpl_gnt,
  output logic                  [255:0] tmpl_rdata,
  input  logic                          tens_req,
  input  logic                    [1:0] tens_macro,
  input  logic                    [5:0] tens_addr,
  input  logic                  [255:0] tens_wdata,
  output logic                          tens_gnt,
  output logic                   [12:0] tmpl_row_limit,
  output logic                   [12:0] tens_row_limit,

  // Template and tensor macros
  output logic                    [1:0] tmpl_sram_ce,
  output logic                    [1:0] tmpl_sram_we,
  output logic                [1:0][5:0] tmpl_sram_addr,
  output logic              [1:0][255:0] tmpl_sram_wdata,
  input  logic              [1:0][255:0] tmpl_sram_rdata,
  output logic                    [3:0] tens_sram_ce,
  output logic                    [3:0] tens_sram_we,
  output logic                [3:0][5:0] tens_sram_addr,
  output logic              [3:0][255:0] tens_sram_wdata,
  input  logic              [3:0][255:0] tens_sram_rdata,

  // Lane data
  output logic [LANES-1:0]       [31:0] lane_tmpl,
  output logic [LANES-1:0]       [63:0] lane_tens
);

  // Roles as in the flow unit: lane pairs two cycles apart with four lanes, iterations with two
  localparam bit MERGED = LANES == 2;
  localparam int SKEW = MERGED ? 1 : 2;
  localparam int SPACE = MERGED ? 2 : 1;
  localparam int WORD_SHIFT = MERGED ? 4 : 3;
  localparam int QUAD_SHIFT = MERGED ? 3 : 2;
  localparam int TMPL_READ = 2;
  localparam int TENS_READ = MERGED ? 11 : 9;
  localparam int TMPL_DONE = MERGED ? 120 : 64;
  localparam int TENS_DONE = MERGED ? 136 : 72;

  logic [2:0] last_word;
  logic [3:0] last_quad;

  assign last_word = 3'((strip_width - 7'd1) >> 3);
  assign last_quad = 4'((strip_width - 7'd1) >> 2);

  // Pass records by row parity, counted from the first pixel slot of role 0
  logic       [1:0] record_valid;
  logic [1:0][12:0] record_row;
  logic [1:0] [8:0] record_q;
  logic [1:0] [8:0] record_ahead;
  logic [1:0] [3:0] tmpl_inside;
  logic [1:0] [3:0] tens_inside;
  logic [1:0][3:0][2:0] tmpl_bank;
  logic [1:0][3:0][1:0] tens_bank;
  logic [1:0][3:0][1:0] tens_macro_of;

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
        record_q[parity] <= 9'd1 - 9'(COMMIT_LEAD + 1) - 9'(2 * reach);
        record_ahead[parity] <= 9'd3 - 9'(COMMIT_LEAD + 1) - 9'(2 * reach);
        for (int stream = 0; stream < 4; stream++) begin
          logic signed [13:0] tmpl_row;
          logic signed [13:0] tens_row;
          tmpl_row = 14'(pass_row) - 14'(3 * stream);
          tens_row = tmpl_row - 14'sd2;
          tmpl_inside[parity][stream] <= tmpl_row >= 0 && tmpl_row < 14'(level_rows);
          tens_inside[parity][stream] <= tens_row >= 0 && tens_row < 14'(level_rows);
          tmpl_bank[parity][stream] <= tmpl_row[3:1];
          tens_bank[parity][stream] <= tens_row[3:2];
          tens_macro_of[parity][stream] <= tens_row[1:0];
        end
      end else begin
        if (record_q[parity] != 9'd255) begin
          record_q[parity] <= record_q[parity] + 9'd1;
        end
        if (record_ahead[parity] != 9'd255) begin
          record_ahead[parity] <= record_ahead[parity] + 9'd1;
        end
      end
    end
  end

  // Lane reads: template word i at u = 8i + 2 on macro (R + s) mod 2, tensor quad j at u = 4j + 9 on
  // macro (R + s + 2) mod 4, with u = q - SKEW r for stream s of role r. Two passes never read together.
  logic [1:0]       tmpl_read;
  logic [1:0] [5:0] tmpl_read_addr;
  logic [1:0]       tmpl_read_role;
  logic [3:0]       tens_read;
  logic [3:0] [5:0] tens_read_addr;
  logic [1:0] [1:0] tmpl_hits;
  logic [3:0] [1:0] tens_hits;

  logic [1:0] [8:0] next_q;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      next_q[parity] = record_ahead[parity];
    end
  end

  // Last template and tensor slots of a pass
  logic signed [9:0] tmpl_last;
  logic signed [9:0] tens_last;

  always_ff @(posedge clk) begin
    tmpl_last <= 10'(TMPL_READ) + 10'(8 * SPACE * last_word);
    tens_last <= 10'(TENS_READ) + 10'(4 * SPACE * last_quad);
  end

  // Decode the reads two cycles ahead and carry them through a second register; a record that a commit
  // replaces has long saturated. At most one stream hits a macro, so the fields are merged by OR.
  logic [1:0]       tmpl_early;
  logic [1:0] [5:0] tmpl_addr_early;
  logic [1:0]       tmpl_role_early;
  logic [3:0]       tens_early;
  logic [3:0] [5:0] tens_addr_early;
  logic [1:0] [1:0] tmpl_hits_early;
  logic [3:0] [1:0] tens_hits_early;

  always_ff @(posedge clk) begin
    logic [1:0] [5:0] tmpl_addr_next;
    logic [1:0]       tmpl_role_next;
    logic [3:0] [5:0] tens_addr_next;
    logic [1:0] [1:0] tmpl_count;
    logic [3:0] [1:0] tens_count;
    tmpl_count = '0;
    tens_count = '0;
    tmpl_addr_next = '0;
    tmpl_role_next = '0;
    tens_addr_next = '0;
    tmpl_early <= '0;
    tens_early <= '0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int stream = 0; stream < 4; stream++) begin
        logic signed [9:0] u;
        logic signed [9:0] v;
        logic signed [9:0] w;
        logic              tmpl_hit;
        logic              tens_hit;
        u = 10'($signed(next_q[parity])) - 10'(SKEW * (stream / 2));
        v = u - 10'(TMPL_READ);
        w = u - 10'(TENS_READ);
        tmpl_hit = record_valid[parity] && tmpl_inside[parity][stream] && v >= 0 && u <= tmpl_last
                   && (v & 10'(8 * SPACE - 1)) == 0;
        tens_hit = record_valid[parity] && tens_inside[parity][stream] && w >= 0 && u <= tens_last
                   && (w & 10'(4 * SPACE - 1)) == 0;
        if (tmpl_hit) begin
          tmpl_early[(parity + stream) % 2] <= 1'b1;
          tmpl_count[(parity + stream) % 2] = tmpl_count[(parity + stream) % 2] + 2'd1;
          tmpl_addr_next[(parity + stream) % 2] |= {tmpl_bank[parity][stream], 3'(v >>> WORD_SHIFT)};
          tmpl_role_next[(parity + stream) % 2] |= stream >= 2;
        end
        if (tens_hit) begin
          tens_early[tens_macro_of[parity][stream]] <= 1'b1;
          tens_count[tens_macro_of[parity][stream]] = tens_count[tens_macro_of[parity][stream]] + 2'd1;
          tens_addr_next[tens_macro_of[parity][stream]] |= {tens_bank[parity][stream], 4'(w >>> QUAD_SHIFT)};
        end
      end
    end
    tmpl_hits_early <= tmpl_count;
    tens_hits_early <= tens_count;
    tmpl_addr_early <= tmpl_addr_next;
    tmpl_role_early <= tmpl_role_next;
    tens_addr_early <= tens_addr_next;
  end

  always_ff @(posedge clk) begin
    tmpl_read <= tmpl_early;
    tens_read <= tens_early;
    tmpl_hits <= tmpl_hits_early;
    tens_hits <= tens_hits_early;
    tmpl_read_addr <= tmpl_addr_early;
    tmpl_read_role <= tmpl_role_early;
    tens_read_addr <= tens_addr_early;
  end

  // Tensor unit in the cycles the lanes leave free; its read data follows the grant by 2 cycles
  assign tmpl_gnt = tmpl_req && !tmpl_read[tmpl_macro];
  assign tens_gnt = tens_req && !tens_read[tens_macro];

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      tmpl_sram_ce[macro] = tmpl_read[macro] || (tmpl_req && tmpl_macro == macro[0]);
      tmpl_sram_we[macro] = !tmpl_read[macro] && tmpl_we;
      tmpl_sram_addr[macro] = tmpl_read[macro] ? tmpl_read_addr[macro] : tmpl_addr;
      tmpl_sram_wdata[macro] = tmpl_wdata;
    end
    for (int macro = 0; macro < 4; macro++) begin
      tens_sram_ce[macro] = tens_read[macro] || (tens_req && tens_macro == macro[1:0]);
      tens_sram_we[macro] = !tens_read[macro];
      tens_sram_addr[macro] = tens_read[macro] ? tens_read_addr[macro] : tens_addr;
      tens_sram_wdata[macro] = tens_wdata;
    end
  end

  logic [1:0] tmpl_source;

  always_ff @(posedge clk) begin
    tmpl_source <= {tmpl_source[0], tmpl_macro};
  end

  assign tmpl_rdata = tmpl_sram_rdata[tmpl_source[1]];

  // Word registers: two per template macro (one per role), one per tensor macro
  logic [1:0] [1:0] tmpl_return;
  logic [1:0] [1:0] tmpl_return_role;
  logic [3:0] [1:0] tens_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_return <= '0;
      tens_return <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        tmpl_return[macro] <= {tmpl_return[macro][0], tmpl_read[macro]};
      end
      for (int macro = 0; macro < 4; macro++) begin
        tens_return[macro] <= {tens_return[macro][0], tens_read[macro]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      tmpl_return_role[macro] <= {tmpl_return_role[macro][0], tmpl_read_role[macro]};
    end
  end

  logic [1:0][1:0][255:0] tmpl_word;
  logic [3:0]     [255:0] tens_word;

  for (genvar macro = 0; macro < 2; macro++) begin : template
    for (genvar role = 0; role < 2; role++) begin : roles
      logic load;
      logic word_clock;

      assign load = tmpl_return[macro][1] && tmpl_return_role[macro][1] == role[0];

      ofe_clock_gate u_gate (.clk(clk), .enable(load), .scan_en(scan_en), .gclk(word_clock));

      logic [255:0] held;

      always_ff @(posedge word_clock) begin
        held <= tmpl_sram_rdata[macro];
      end

      assign tmpl_word[macro][role] = held;
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : tensor
    logic word_clock;

    ofe_clock_gate u_gate (.clk(clk), .enable(tens_return[macro][1]), .scan_en(scan_en), .gclk(word_clock));

    logic [255:0] held;

    always_ff @(posedge word_clock) begin
      held <= tens_sram_rdata[macro];
    end

    assign tens_word[macro] = held;
  end

  // Consumers per role: template pixel x at u = SPACE x + 6, from a register that selects it a cycle
  // earlier, and tensor pixel p at u = SPACE p + TENS_USE.
  // With two lanes the tensors of columns 62 and 63 of the pass before come at u = 10 and 12.
  localparam int TENS_USE = MERGED ? 14 : 12;

  logic [1:0] [7:0] tmpl_position;
  logic [1:0] [3:0] tens_position;
  logic [1:0]       tmpl_parity;
  logic [1:0] [1:0] tens_base;
  logic             tmpl_tick;
  logic             tens_tick;

  // Realign each role phase at its first use in a new pass (u = 5 and u = 10). A pass of odd length
  // would otherwise swap the roles of the last pixels of the pass before.
  always_ff @(posedge clk) begin
    tmpl_tick <= !tmpl_tick;
    tens_tick <= !tens_tick;
    for (int parity = 0; parity < 2; parity++) begin
      if (record_valid[parity] && record_q[parity] == 9'd3) begin
        tmpl_tick <= 1'b0;
      end
      if (record_valid[parity] && record_q[parity] == 9'(TENS_USE - 5)) begin
        tens_tick <= 1'b0;
      end
    end
    for (int role = 0; role < 2; role++) begin
      if (!MERGED || tmpl_tick == role[0]) begin
        tmpl_position[role] <= {tmpl_position[role][6:0], tmpl_position[role][7]};
      end
      if (!MERGED || tens_tick != role[0]) begin
        tens_position[role] <= {tens_position[role][2:0], tens_position[role][3]};
      end
      for (int parity = 0; parity < 2; parity++) begin
        logic signed [9:0] u;
        u = 10'($signed(record_q[parity])) - 10'(SKEW * role);
        if (record_valid[parity] && u == 10'sd4) begin
          tmpl_position[role] <= 8'd1;
          tmpl_parity[role] <= parity[0];
        end
        if (record_valid[parity] && u == 10'(TENS_USE - 1)) begin
          tens_position[role] <= 4'd1;
          tens_base[role] <= record_row[parity][1:0];
        end
        if (MERGED && record_valid[parity] && u == 10'sd9) begin
          tens_position[role] <= 4'd4;
          tens_base[role] <= record_row[1 - parity][1:0];
        end
      end
    end
  end

  // Select with one-hot positions, so that a pixel reaches its lane through one AND-OR level
  logic [1:0][1:0][31:0] tmpl_pixel;
  logic [3:0][1:0][63:0] tens_pixel;

  always_comb begin
    for (int role = 0; role < 2; role++) begin
      for (int macro = 0; macro < 2; macro++) begin
        tmpl_pixel[macro][role] = '0;
        for (int pixel = 0; pixel < 8; pixel++) begin
          tmpl_pixel[macro][role] |= tmpl_word[macro][role][32 * pixel +: 32] & {32{tmpl_position[role][pixel]}};
        end
      end
      for (int macro = 0; macro < 4; macro++) begin
        tens_pixel[macro][role] = '0;
        for (int pixel = 0; pixel < 4; pixel++) begin
          tens_pixel[macro][role] |= tens_word[macro][64 * pixel +: 64] & {64{tens_position[role][pixel]}};
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    if (MERGED) begin : iterations
      always_ff @(posedge clk) begin
        lane_tmpl[lane] <= tmpl_tick ? tmpl_pixel[tmpl_parity[0] ^ lane[0]][0] : tmpl_pixel[tmpl_parity[1] ^ lane[0]][1];
      end

      assign lane_tens[lane] = tens_tick ? tens_pixel[2'(tens_base[1] + 2'(lane) + 2'd0)][1]
                                         : tens_pixel[2'(tens_base[0] + 2'(lane) + 2'd2)][0];
    end else begin : pairs
      always_ff @(posedge clk) begin
        lane_tmpl[lane] <= tmpl_pixel[tmpl_parity[lane / 2] ^ lane[0]][lane / 2];
      end

      assign lane_tens[lane] = tens_pixel[2'(tens_base[lane / 2] + 2'(lane) + 2'd2)][lane / 2];
    end
  end

  // Limit the tensor unit to 16 rows beyond the lowest row a lane still reads
  logic [12:0] tmpl_passes_done;
  logic [12:0] tens_passes_done;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      tmpl_passes_done <= '0;
      tens_passes_done <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (record_valid[parity] && record_q[parity] == 9'(TMPL_DONE)) begin
          tmpl_passes_done <= record_row[parity] + 13'd1;
        end
        if (record_valid[parity] && record_q[parity] == 9'(TENS_DONE)) begin
          tens_passes_done <= record_row[parity] + 13'd1;
        end
      end
    end
  end

  assign tmpl_row_limit = tmpl_passes_done + 13'd7;
  assign tens_row_limit = tens_passes_done + 13'd5;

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

  // Check that each macro serves one lane read at a time
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_seen) begin
      for (int macro = 0; macro < 2; macro++) begin
        assert (tmpl_hits[macro] <= 2'd1) else $error("table: two template reads on macro %0d", macro);
      end
      for (int macro = 0; macro < 4; macro++) begin
        assert (tens_hits[macro] <= 2'd1) else $error("table: two tensor reads on macro %0d", macro);
      end
    end
  end
`endif

endmodule
