// Template and tensor SRAM ports

module ofe_sequencer_table #(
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

  // Keep two pass records by row parity, aged from the commit
  logic  [1:0]       record_valid;
  logic  [1:0][12:0] record_row;
  logic  [1:0] [7:0] record_age;
  logic        [7:0] pixel_lead;
  logic        [2:0] last_word;
  logic        [3:0] last_quad;

  assign pixel_lead = 8'(COMMIT_LEAD + 1) + 8'(2 * reach);
  assign last_word = 3'((strip_width - 7'd1) >> 3);
  assign last_quad = 4'((strip_width - 7'd1) >> 2);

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

  // Lane reads: template word i of row R - 3k decided at t0 + 8i + 1 (lanes 0, 1) or + 2 (lanes 2, 3),
  // tensor quad j of row R - 3k - 2 decided at t0 + 4j + 8.
  logic [LANES-1:0]       tmpl_read;
  logic [LANES-1:0]       tmpl_read_macro;
  logic [LANES-1:0] [5:0] tmpl_read_addr;
  logic [LANES-1:0]       tens_read;
  logic [LANES-1:0] [1:0] tens_read_macro;
  logic [LANES-1:0] [5:0] tens_read_addr;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int TMPL_DECIDE = (lane < 2) ? 1 : 2;

    logic signed [13:0] tmpl_row [2];
    logic signed [13:0] tens_row [2];
    logic        [1:0]  tmpl_hit;
    logic        [1:0]  tens_hit;
    logic signed [9:0]  tmpl_step [2];
    logic signed [9:0]  tens_step [2];

    always_comb begin
      for (int parity = 0; parity < 2; parity++) begin
        tmpl_row[parity] = 14'(record_row[parity]) - 14'(3 * lane);
        tens_row[parity] = tmpl_row[parity] - 14'sd2;
        tmpl_step[parity] = record_rel[parity] - 10'(TMPL_DECIDE);
        tens_step[parity] = record_rel[parity] - 10'sd8;
        tmpl_hit[parity] = record_valid[parity] && tmpl_row[parity] >= 0 && tmpl_row[parity] < 14'(level_rows)
                           && tmpl_step[parity] >= 0 && tmpl_step[parity][2:0] == 3'd0
                           && tmpl_step[parity][9:3] <= 7'(last_word);
        tens_hit[parity] = record_valid[parity] && tens_row[parity] >= 0 && tens_row[parity] < 14'(level_rows)
                           && tens_step[parity] >= 0 && tens_step[parity][1:0] == 2'd0
                           && tens_step[parity][9:2] <= 8'(last_quad);
      end
      tmpl_read[lane] = |tmpl_hit;
      tens_read[lane] = |tens_hit;
      if (tmpl_hit[1]) begin
        tmpl_read_macro[lane] = tmpl_row[1][0];
        tmpl_read_addr[lane] = {tmpl_row[1][3:1], tmpl_step[1][5:3]};
      end else begin
        tmpl_read_macro[lane] = tmpl_row[0][0];
        tmpl_read_addr[lane] = {tmpl_row[0][3:1], tmpl_step[0][5:3]};
      end
      if (tens_hit[1]) begin
        tens_read_macro[lane] = tens_row[1][1:0];
        tens_read_addr[lane] = {tens_row[1][3:2], tens_step[1][5:2]};
      end else begin
        tens_read_macro[lane] = tens_row[0][1:0];
        tens_read_addr[lane] = {tens_row[0][3:2], tens_step[0][5:2]};
      end
    end
  end

  // Register lane reads beside the macros
  logic [1:0]       tmpl_lane_ce;
  logic [1:0] [5:0] tmpl_lane_addr;
  logic [3:0]       tens_lane_ce;
  logic [3:0] [5:0] tens_lane_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_lane_ce <= '0;
      tens_lane_ce <= '0;
    end else begin
      tmpl_lane_ce <= '0;
      tens_lane_ce <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (tmpl_read[lane]) begin
          tmpl_lane_ce[tmpl_read_macro[lane]] <= 1'b1;
        end
        if (tens_read[lane]) begin
          tens_lane_ce[tens_read_macro[lane]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (tmpl_read[lane]) begin
        tmpl_lane_addr[tmpl_read_macro[lane]] <= tmpl_read_addr[lane];
      end
      if (tens_read[lane]) begin
        tens_lane_addr[tens_read_macro[lane]] <= tens_read_addr[lane];
      end
    end
  end

  // Tensor unit in the cycles the lanes leave free. Its request fields come from its own registers and
  // reach the macro through one multiplexer, so that the read data follows the grant by exactly 2 cycles.
  assign tmpl_gnt = tmpl_req && !tmpl_lane_ce[tmpl_macro];
  assign tens_gnt = tens_req && !tens_lane_ce[tens_macro];

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (tmpl_lane_ce[macro]) begin
        tmpl_sram_ce[macro] = 1'b1;
        tmpl_sram_we[macro] = 1'b0;
        tmpl_sram_addr[macro] = tmpl_lane_addr[macro];
      end else begin
        tmpl_sram_ce[macro] = tmpl_req && tmpl_macro == macro[0];
        tmpl_sram_we[macro] = tmpl_we;
        tmpl_sram_addr[macro] = tmpl_addr;
      end
      tmpl_sram_wdata[macro] = tmpl_wdata;
    end
    for (int macro = 0; macro < 4; macro++) begin
      if (tens_lane_ce[macro]) begin
        tens_sram_ce[macro] = 1'b1;
        tens_sram_we[macro] = 1'b0;
        tens_sram_addr[macro] = tens_lane_addr[macro];
      end else begin
        tens_sram_ce[macro] = tens_req && tens_macro == macro[1:0];
        tens_sram_we[macro] = 1'b1;
        tens_sram_addr[macro] = tens_addr;
      end
      tens_sram_wdata[macro] = tens_wdata;
    end
  end

  // Return read data to the tensor unit
  logic [1:0] tmpl_read_source;

  always_ff @(posedge clk) begin
    tmpl_read_source <= {tmpl_read_source[0], tmpl_macro};
  end

  assign tmpl_rdata = tmpl_sram_rdata[tmpl_read_source[1]];

  // Lane data: one word register per lane, and the first pixel of a word taken straight from the
  // macro's output register where the read was decided one cycle later.
  for (genvar lane = 0; lane < LANES; lane++) begin : delivery
    localparam bit TMPL_BYPASS = lane >= 2;

    logic               tmpl_side;
    logic               tens_side;
    logic        [2:0]  tmpl_phase;
    logic        [1:0]  tens_phase;
    logic               tmpl_macro_bit;
    logic        [1:0]  tens_macro_bits;
    logic      [255:0]  tmpl_word;
    logic      [255:0]  tens_word;
    logic      [255:0]  tmpl_source;
    logic      [255:0]  tens_source;
    logic        [2:0]  tmpl_position;
    logic        [1:0]  tens_position;

    // Pick the record in each delivery window
    always_comb begin
      tmpl_side = record_valid[1] && record_rel[1] >= 10'sd4 && record_rel[1] <= 10'sd68;
      tens_side = record_valid[1] && record_rel[1] >= 10'sd10 && record_rel[1] <= 10'sd75;
      tmpl_phase = record_rel[tmpl_side][2:0];
      tens_phase = record_rel[tens_side][1:0];
      tmpl_macro_bit = record_row[tmpl_side][0] ^ lane[0];
      tens_macro_bits = 2'(record_row[tens_side][1:0] - 2'(3 * lane + 2));
      tmpl_position = tmpl_phase - 3'd5;
      tens_position = tens_phase - 2'd3;
      tmpl_source = tmpl_sram_rdata[tmpl_macro_bit];
      tens_source = tens_sram_rdata[tens_macro_bits];
    end

    always_ff @(posedge clk) begin
      if (tmpl_phase == (TMPL_BYPASS ? 3'd5 : 3'd4)) begin
        tmpl_word <= tmpl_source;
      end
      if (tens_phase == 2'd3) begin
        tens_word <= tens_source;
      end

      if (TMPL_BYPASS && tmpl_phase == 3'd5) begin
        lane_tmpl[lane] <= tmpl_source[31:0];
      end else begin
        lane_tmpl[lane] <= tmpl_word[32 * tmpl_position +: 32];
      end
      if (tens_phase == 2'd3) begin
        lane_tens[lane] <= tens_source[63:0];
      end else begin
        lane_tens[lane] <= tens_word[64 * tens_position +: 64];
      end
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
        if (record_valid[parity] && record_rel[parity] == 10'sd64) begin
          tmpl_passes_done <= record_row[parity] + 13'd1;
        end
        if (record_valid[parity] && record_rel[parity] == 10'sd72) begin
          tens_passes_done <= record_row[parity] + 13'd1;
        end
      end
    end
  end

  assign tmpl_row_limit = tmpl_passes_done + 13'd7;
  assign tens_row_limit = tens_passes_done + 13'd5;

endmodule
