// Bagamoyo-OFE top-level testbench

module ofe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 2;
  localparam int INFO_DEPTH = 32;
  localparam int PIX_DEPTH = 32768;
  localparam int CFLOW_DEPTH = 8192;
  localparam int HOMOG_DEPTH = 1024;
  localparam int FLOW_DEPTH = 16384;
  localparam logic [31:0] EMPTY = 32'hDEAD_BEEF;

  localparam int PIXEL = 0;
  localparam int COARSE = 1;
  localparam int HOMOGRAPHY = 2;
  localparam int READY_SOURCE = 3;
  localparam int RING_SOURCE = 4;
  localparam int GENERATOR = 5;

  localparam logic [5:0] NODE_ADDRESS = 6'h2C;
  localparam int RING_LATENCY = 4;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_DRIVE_TO_EDGE = 7.5;
  localparam int HISTORY = 64;
  localparam real RESET_NS = 40.0;
  localparam int ERROR_LIMIT = 10;
  localparam int STATUS_AGE = 24;
  localparam int STATUS_SETTLE = STATUS_AGE + 2;
  localparam int COMPLETION_CYCLES = 208;
  localparam int START_CANCEL_CYCLES = 8;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_FRAME_WIDTH = 8'h02;
  localparam logic [7:0] REG_FRAME_HEIGHT = 8'h03;
  localparam logic [7:0] REG_LAMBDA = 8'h04;
  localparam logic [7:0] REG_REACH = 8'h05;
  localparam logic [7:0] REG_BAND_ORIGIN_3 = 8'h08;
  localparam logic [7:0] REG_BAND_ORIGIN_2 = 8'h09;
  localparam logic [7:0] REG_BAND_ORIGIN_1 = 8'h0A;
  localparam logic [7:0] REG_BAND_ORIGIN_0 = 8'h0B;
  localparam logic [7:0] REG_REACH_COUNT = 8'h10;
  localparam logic [7:0] REG_OFFSET_COUNT = 8'h11;
  localparam logic [7:0] REG_SAT_COUNT = 8'h12;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h13;
  localparam logic [7:0] REG_CONFIG = 8'h1E;
  localparam logic [7:0] REG_ID = 8'h1F;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [127:0] pix_in_data = '0;
  logic pix_in_valid = 1'b0;
  wire pix_in_ready;
  logic [63:0] cflow_in_data = '0;
  logic cflow_in_valid = 1'b0;
  wire cflow_in_ready;
  logic [63:0] homog_in_data = '0;
  logic homog_in_valid = 1'b0;
  wire homog_in_ready;
  wire [63:0] flow_out_data;
  wire flow_out_valid;
  logic flow_out_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ofe dut (
    .pix_in_data(pix_in_data),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .cflow_in_data(cflow_in_data),
    .cflow_in_valid(cflow_in_valid),
    .cflow_in_ready(cflow_in_ready),
    .homog_in_data(homog_in_data),
    .homog_in_valid(homog_in_valid),
    .homog_in_ready(homog_in_ready),
    .flow_out_data(flow_out_data),
    .flow_out_valid(flow_out_valid),
    .flow_out_ready(flow_out_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real core_period = 0.6734;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.6734;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Start ring_clk at an unrelated phase
  initial begin : ring_clock
    #3.3;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  // Drive and sample points away from the edges
  event core_drive, core_sample, ring_drive, ring_sample, ring_tick;
  longint core_cycle = 0;
  longint ring_index = 0;
  int core_edges_since_fall = 0;
  int core_edges_since_release = 0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!core_rst_n) begin
      core_edges_since_release = 0;
      if (core_edges_since_fall < 1000) core_edges_since_fall++;
    end else begin
      core_edges_since_fall = 0;
      if (core_edges_since_release < 1000) core_edges_since_release++;
    end
    #(core_period / 4.0) -> core_drive;
    #(core_period / 2.0) -> core_sample;
  end

  always @(posedge ring_clk) begin
    #2.5 -> ring_drive;
    #5.0 -> ring_sample;
  end

  // Verdict
  int error_count = 0;
  bit checks_armed = 1'b0;
  string test_name = "";

  function automatic void note(input string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("[%10.1f ns] %s: ERROR %s", $realtime, test_name, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("[%10.1f ns] %s: stopping after %0d errors", $realtime, test_name, error_count);
      finish_bench();
    end
  endfunction

  // Random numbers, one generator per source so that runs repeat exactly
  logic [31:0] random_state [6];

  function automatic logic [31:0] draw(input int source);
    logic [31:0] value;
    value = random_state[source];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[source] = value;
    return value;
  endfunction

  function automatic bit chance(input int source, input int percent);
    return (draw(source) % 100) < percent;
  endfunction

  // Case storage
  string slot_name [SLOTS];
  logic [31:0] info_mem [SLOTS * INFO_DEPTH];
  logic [127:0] pix_mem [SLOTS * PIX_DEPTH];
  logic [63:0] cflow_mem [SLOTS * CFLOW_DEPTH];
  logic [63:0] homog_mem [SLOTS * HOMOG_DEPTH];
  logic [63:0] flow_mem [SLOTS * FLOW_DEPTH];

  function automatic int info(input int slot, input int field);
    return int'(info_mem[slot * INFO_DEPTH + field]);
  endfunction

  function automatic int stream_count(input int slot, input int stream);
    return info(slot, stream);
  endfunction

  function automatic int flow_count(input int slot);
    return info(slot, 3);
  endfunction

  function automatic int level_width(input int slot, input int level);
    return info(slot, 4) >> level;
  endfunction

  function automatic int level_height(input int slot, input int level);
    return info(slot, 5) >> level;
  endfunction

  function automatic int strip_width(input int width, input int strip);
    return (width - 64 * strip) < 64 ? width - 64 * strip : 64;
  endfunction

  // Find the first flow-out beat of a row
  function automatic int flow_row_start(input int slot, input int level, input int strip, input int row);
    int beat;
    beat = 0;
    for (int n = 3; n >= 0; n--) begin
      for (int s = 0; 64 * s < level_width(slot, n); s++) begin
        if (n == level && s == strip) return beat + row * (strip_width(level_width(slot, n), s) / 2);
        beat += level_height(slot, n) * (strip_width(level_width(slot, n), s) / 2);
      end
    end
    return -1;
  endfunction

  // Name the place of a flow-out beat
  function automatic string flow_place(input int slot, input int beat);
    int first;
    int per_row;
    first = 0;
    for (int n = 3; n >= 0; n--) begin
      for (int s = 0; 64 * s < level_width(slot, n); s++) begin
        per_row = strip_width(level_width(slot, n), s) / 2;
        if (beat < first + level_height(slot, n) * per_row) begin
          return $sformatf("level %0d strip %0d row %0d columns %0d and %0d", n, s, (beat - first) / per_row,
                           64 * s + 2 * ((beat - first) % per_row), 64 * s + 2 * ((beat - first) % per_row) + 1);
        end
        first += level_height(slot, n) * per_row;
      end
    end
    return "beyond the frame";
  endfunction

  // Check that a stream file was read whole
  function automatic void check_loaded(input string name, input string file, input int count, input int depth,
                                       input logic [127:0] last, input logic [127:0] after, input logic [127:0] empty);
    if (count > depth) begin
      fail($sformatf("case %s: %s holds %0d beats, more than the bench stores (%0d)", name, file, count, depth));
    end else if (count > 0 && last == empty) begin
      fail($sformatf("case %s: %s is missing or shorter than the %0d beats that info.hex gives", name, file, count));
    end else if (count > 0 && count < depth && after != empty) begin
      fail($sformatf("case %s: %s is longer than the %0d beats that info.hex gives", name, file, count));
    end
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    int width;
    int height;
    int expected_pix;
    int expected_cflow;
    int expected_homog;
    int expected_flow;
    int expected_rows;
    int expected_strips;
    folder = {"tests/cases/", name, "/"};
    slot_name[slot] = name;
    note($sformatf("load case %s into slot %0d", name, slot));

    // Mark every entry empty before reading
    for (int k = 0; k < INFO_DEPTH; k++) info_mem[slot * INFO_DEPTH + k] = EMPTY;
    for (int k = 0; k < PIX_DEPTH; k++) pix_mem[slot * PIX_DEPTH + k] = {4{EMPTY}};
    for (int k = 0; k < CFLOW_DEPTH; k++) cflow_mem[slot * CFLOW_DEPTH + k] = {2{EMPTY}};
    for (int k = 0; k < HOMOG_DEPTH; k++) homog_mem[slot * HOMOG_DEPTH + k] = {2{EMPTY}};
    for (int k = 0; k < FLOW_DEPTH; k++) flow_mem[slot * FLOW_DEPTH + k] = {2{EMPTY}};

    $readmemh({folder, "info.hex"}, info_mem, slot * INFO_DEPTH);
    if (info_mem[slot * INFO_DEPTH + 16] == EMPTY || info_mem[slot * INFO_DEPTH + 17] != EMPTY) begin
      fail($sformatf("case %s: info.hex is missing or does not hold 17 values", name));
      return;
    end
    $readmemh({folder, "pix.hex"}, pix_mem, slot * PIX_DEPTH);
    $readmemh({folder, "cflow.hex"}, cflow_mem, slot * CFLOW_DEPTH);
    $readmemh({folder, "homog.hex"}, homog_mem, slot * HOMOG_DEPTH);
    $readmemh({folder, "flow.hex"}, flow_mem, slot * FLOW_DEPTH);

    // Check the frame size against the register ranges
    width = info(slot, 4);
    height = info(slot, 5);
    if (width % 16 != 0 || width < 128 || width > 4096 || height % 8 != 0 || height < 16 || height > 2304) begin
      fail($sformatf("case %s: frame %0d x %0d is outside the FRAME_WIDTH and FRAME_HEIGHT ranges", name, width, height));
      return;
    end

    // Count the beats of every stream from the frame size
    expected_pix = 0;
    expected_cflow = 0;
    expected_homog = 0;
    expected_flow = 0;
    expected_rows = 0;
    expected_strips = 0;
    for (int n = 3; n >= 0; n--) begin
      for (int s = 0; 64 * s < level_width(slot, n); s++) begin
        expected_pix += (level_height(slot, n) + 47) * 17;
        if (n < 3) expected_cflow += level_height(slot, n) * 16;
        if (n == 3) expected_homog += level_height(slot, n) * 3;
        expected_flow += level_height(slot, n) * (strip_width(level_width(slot, n), s) / 2);
        expected_rows += level_height(slot, n);
        expected_strips++;
      end
    end
    if (info(slot, 0) != expected_pix || info(slot, 1) != expected_cflow || info(slot, 2) != expected_homog ||
        info(slot, 3) != expected_flow || info(slot, 15) != expected_rows || info(slot, 16) != expected_strips) begin
      fail($sformatf("case %s: info.hex counts %0d/%0d/%0d/%0d beats, %0d passes and %0d strips; the frame size gives %0d/%0d/%0d/%0d, %0d and %0d",
                     name, info(slot, 0), info(slot, 1), info(slot, 2), info(slot, 3), info(slot, 15), info(slot, 16),
                     expected_pix, expected_cflow, expected_homog, expected_flow, expected_rows, expected_strips));
      return;
    end

    check_loaded(name, "pix.hex", info(slot, 0), PIX_DEPTH, pix_mem[slot * PIX_DEPTH + info(slot, 0) - 1],
                 pix_mem[slot * PIX_DEPTH + info(slot, 0)], {4{EMPTY}});
    check_loaded(name, "cflow.hex", info(slot, 1), CFLOW_DEPTH, {64'b0, cflow_mem[slot * CFLOW_DEPTH + info(slot, 1) - 1]},
                 {64'b0, cflow_mem[slot * CFLOW_DEPTH + info(slot, 1)]}, {64'b0, {2{EMPTY}}});
    check_loaded(name, "homog.hex", info(slot, 2), HOMOG_DEPTH, {64'b0, homog_mem[slot * HOMOG_DEPTH + info(slot, 2) - 1]},
                 {64'b0, homog_mem[slot * HOMOG_DEPTH + info(slot, 2)]}, {64'b0, {2{EMPTY}}});
    check_loaded(name, "flow.hex", info(slot, 3), FLOW_DEPTH, {64'b0, flow_mem[slot * FLOW_DEPTH + info(slot, 3) - 1]},
                 {64'b0, flow_mem[slot * FLOW_DEPTH + info(slot, 3)]}, {64'b0, {2{EMPTY}}});
    note($sformatf("case %s: %0d x %0d, LAMBDA %0d, REACH %0d, %0d pixel-in, %0d coarser-flow-in, %0d homography-in and %0d flow-out beats",
                   name, width, height, info(slot, 6), info(slot, 7), info(slot, 0), info(slot, 1), info(slot, 2), info(slot, 3)));
  endtask


  // Arithmetic of the specification, for the frames that the bench makes itself
  localparam int DRAIN_PASSES = 11;
  localparam int MAX_ROWS = 256;
  localparam int FAR_NEAR_LIMIT = 2880;
  localparam int FAR_LIMIT = 6400;

  function automatic longint round_shift(input longint value, input int shift);
    longint magnitude;
    if (shift <= 0) return value <<< -shift;
    magnitude = ((value < 0 ? -value : value) + (longint'(1) << (shift - 1))) >>> shift;
    return value < 0 ? -magnitude : magnitude;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int saturate16(input longint value);
    return int'(clamp(value, -32768, 32767));
  endfunction

  function automatic longint reciprocal(input longint m);
    longint divisor;
    longint seed;
    longint product;
    longint result;
    divisor = 2049 + 2 * ((m >> 13) & 1023);
    seed = ((longint'(1) << 23) + divisor) / (2 * divisor);
    product = round_shift(m * seed, 11);
    result = round_shift(seed * ((longint'(1) << 24) - product), 11);
    return result < (longint'(1) << 23) ? result : (longint'(1) << 23);
  endfunction

  // Homography coefficients of each level-3 row: hx0, hx1, hy0, hy1, hw0, hw1
  longint homography [MAX_ROWS][6];

  function automatic void seed_flow(input int row, input int column, output int u, output int v);
    longint xh;
    longint yh;
    longint wh;
    longint m;
    longint q;
    int exponent;
    xh = homography[row][0] + round_shift(homography[row][1] * column, 8);
    yh = homography[row][2] + round_shift(homography[row][3] * column, 8);
    wh = clamp(homography[row][4] + homography[row][5] * column, longint'(1) << 27, (longint'(1) << 29) - 1);
    if (wh >= (longint'(1) << 28)) begin
      m = round_shift(wh, 5);
      exponent = 0;
    end else begin
      m = round_shift(wh, 4);
      exponent = 1;
    end
    if (m > (longint'(1) << 24) - 1) m = (longint'(1) << 24) - 1;
    q = reciprocal(m);
    u = saturate16(round_shift(xh * q, 38 - exponent) - 32 * column);
    v = saturate16(round_shift(yh * q, 38 - exponent) - 32 * row);
  endfunction

  function automatic longint signed_draw(input longint limit);
    return longint'(draw(GENERATOR)) % (2 * limit + 1) - limit;
  endfunction

  // Give each level-3 row a homography of one of six kinds, with W clamped high and low, W crossing 1,
  // W rounding up to 2, a flow that saturates, and a random one
  function automatic void make_homography(input int row);
    longint sign;
    homography[row] = '{signed_draw(8 << 20), longint'(1) << 28, (longint'(row) << 20) + signed_draw(8 << 20), 0,
                        longint'(1) << 28, 0};
    case (row % 6)
      0: begin
        homography[row][4] = (longint'(1) << 29) + longint'(draw(GENERATOR) % (1 << 26));
        homography[row][5] = longint'(draw(GENERATOR) % (1 << 16));
      end
      1: begin
        homography[row][4] = -longint'(draw(GENERATOR) % (1 << 28));
        homography[row][5] = longint'(draw(GENERATOR) % (1 << 12));
      end
      2: begin
        homography[row][4] = (longint'(1) << 28) - (longint'(8) << 20);
        homography[row][5] = longint'(1) << 20;
      end
      3: begin
        homography[row][4] = (longint'(1) << 29) - 48;
        homography[row][5] = 2;
      end
      4: begin
        sign = draw(GENERATOR) % 2 == 0 ? 1 : -1;
        homography[row][0] = sign * (longint'(1800) << 20);
        homography[row][2] = (longint'(row) << 20) - sign * (longint'(1800) << 20);
      end
      default: begin
        homography[row][1] = (longint'(1) << 28) + signed_draw(1 << 20);
        homography[row][3] = signed_draw(1 << 20);
        homography[row][4] = (longint'(1) << 27) + longint'(draw(GENERATOR) % (3 << 27));
        homography[row][5] = signed_draw(1 << 18);
      end
    endcase
  endfunction

  // Draw a coarser-level flow value; far values stay beyond every reach and clamp every offset once doubled
  function automatic int coarse_value(input bit far, input int base);
    logic [31:0] pick;
    longint magnitude;
    pick = draw(GENERATOR);
    if (far) begin
      if (pick[3:0] < 4'd11) return int'(signed_draw(FAR_NEAR_LIMIT / 2 - 1));
      magnitude = FAR_LIMIT / 2 + longint'(draw(GENERATOR) % (32768 - FAR_LIMIT / 2));
      return int'(pick[4] ? magnitude : -magnitude);
    end
    if (pick[3:0] == 4'd0) return int'(signed_draw(32767));
    return base + int'(signed_draw(48));
  endfunction

  function automatic bit far_flow(input int value);
    return (value > -FAR_NEAR_LIMIT && value < FAR_NEAR_LIMIT) || value >= FAR_LIMIT || value <= -FAR_LIMIT;
  endfunction

  // Flow at the start of the strip in work, by row and column
  int start_u [MAX_ROWS][64];
  int start_v [MAX_ROWS][64];
  int pass_dx [MAX_ROWS + DRAIN_PASSES];
  int pass_dy [MAX_ROWS + DRAIN_PASSES];

  // Make a frame whose flow must come out as it went in, and store it in a slot as a case. Either the
  // template is flat, so every gradient and product is zero, or the band origins and flows put every
  // sample beyond the reach. The counters follow from the window offset and reach rules.
  function automatic void make_frame(input int slot, input string name, input int width, input int height, input int lambda,
                                     input int reach, input logic [15:0] origins [4], input bit flat);
    int pix;
    int cflow;
    int homog;
    int flow;
    int rows;
    int strips;
    int r;
    int level_width;
    int level_height;
    int x0;
    int ws;
    int ox;
    int oy;
    int base_u;
    int base_v;
    int coarse_u;
    int coarse_v;
    int row;
    int pass;
    int position;
    longint dxr;
    longint dyr;
    longint dxc;
    longint dyc;
    longint reach_events;
    longint offset_events;
    logic [63:0] word;
    slot_name[slot] = name;
    r = (reach & 15) > 14 ? 14 : reach & 15;
    if (height > MAX_ROWS) begin
      fail($sformatf("frame %s: %0d rows, more than the bench holds", name, height));
      return;
    end
    for (int y = 0; y < height >> 3; y++) make_homography(y);
    pix = 0;
    cflow = 0;
    homog = 0;
    flow = 0;
    rows = 0;
    strips = 0;
    reach_events = 0;
    offset_events = 0;
    for (int n = 3; n >= 0; n--) begin
      level_width = width >> n;
      level_height = height >> n;
      ox = int'($signed(origins[n][7:0]));
      oy = int'($signed(origins[n][15:8]));
      for (int s = 0; 64 * s < level_width; s++) begin
        x0 = 64 * s;
        ws = strip_width(level_width, s);
        rows += level_height;
        strips++;

        // Fill pixel-in with random band rows and a flat or random template
        for (int beat = 0; beat < 17 * (level_height + 47); beat++) begin
          if (flat && beat % 17 >= 11) begin
            pix_mem[slot * PIX_DEPTH + pix] = {8'h00, {12{10'd341}}};
          end else begin
            for (int part = 0; part < 4; part++) pix_mem[slot * PIX_DEPTH + pix][32 * part +: 32] = draw(GENERATOR);
          end
          pix++;
        end

        // Send the initial flow, from the homography at level 3 and from the coarser level below it
        if (n == 3) begin
          for (int beat = 0; beat < 3 * level_height; beat++) begin
            homog_mem[slot * HOMOG_DEPTH + homog] = {32'(homography[beat / 3][2 * (beat % 3) + 1]),
                                                     32'(homography[beat / 3][2 * (beat % 3)])};
            homog++;
          end
          for (int pixel = 0; pixel < ws * level_height; pixel++) begin
            seed_flow(pixel / ws, x0 + pixel % ws, start_u[pixel / ws][pixel % ws], start_v[pixel / ws][pixel % ws]);
          end
        end else begin
          for (int column = 0; column < 32 * level_height; column++) begin
            row = column / 32;
            if (column % 32 == 0) begin
              base_u = int'(signed_draw(320));
              base_v = int'(signed_draw(320));
            end
            coarse_u = coarse_value(!flat, base_u);
            coarse_v = coarse_value(!flat, base_v);
            word[32 * (column % 2) +: 32] = {16'(coarse_v), 16'(coarse_u)};
            if (2 * (column % 32) < ws) begin
              start_u[row][2 * (column % 32)] = saturate16(2 * longint'($signed(16'(coarse_u))));
              start_v[row][2 * (column % 32)] = saturate16(2 * longint'($signed(16'(coarse_v))));
              start_u[row][2 * (column % 32) + 1] = start_u[row][2 * (column % 32)];
              start_v[row][2 * (column % 32) + 1] = start_v[row][2 * (column % 32)];
            end
            if (column % 2 == 1) begin
              cflow_mem[slot * CFLOW_DEPTH + cflow] = word;
              cflow++;
            end
          end
        end

        // Take the window offset of every pass from the strip's centre column
        for (pass = 0; pass < level_height + DRAIN_PASSES; pass++) begin
          row = pass < level_height ? pass : level_height - 1;
          dxr = round_shift(start_u[row][ws / 2], 5) - ox;
          dyr = round_shift(start_v[row][ws / 2], 5) - oy;
          dxc = clamp(dxr, r - 32, 31 - r);
          dyc = clamp(dyr, -10, 11);
          if (dxc != dxr || dyc != dyr) offset_events++;
          pass_dx[pass] = int'(dxc) + ox;
          pass_dy[pass] = int'(dyc) + oy;
        end

        // Count the samples beyond the reach; the flow never changes, so every iteration samples the same place
        for (int y = 0; y < level_height; y++) begin
          for (int x = 0; x < ws; x++) begin
            if (!flat && !(far_flow(start_u[y][x]) && far_flow(start_v[y][x]))) begin
              fail($sformatf("frame %s: level %0d strip %0d row %0d column %0d starts at u %0d v %0d, which a textured frame must not",
                             name, n, s, y, x, start_u[y][x], start_v[y][x]));
            end
            for (int iteration = 1; iteration <= 4; iteration++) begin
              pass = y + 3 * (iteration - 1);
              position = ((32 * (x0 + x) + start_u[y][x]) >>> 5) - (x0 + x) - pass_dx[pass];
              if (position < -r || position > r || ((32 * y + start_v[y][x]) >>> 5) - y - pass_dy[pass] < -2 ||
                  ((32 * y + start_v[y][x]) >>> 5) - y - pass_dy[pass] > 2) begin
                reach_events++;
              end else if (!flat) begin
                fail($sformatf("frame %s: level %0d strip %0d row %0d column %0d samples within the reach", name, n, s, y, x));
              end
            end
          end
        end

        // Expect the initial flow on flow-out
        for (int y = 0; y < level_height; y++) begin
          for (int beat = 0; beat < ws / 2; beat++) begin
            flow_mem[slot * FLOW_DEPTH + flow] = {16'(start_v[y][2 * beat + 1]), 16'(start_u[y][2 * beat + 1]),
                                                  16'(start_v[y][2 * beat]), 16'(start_u[y][2 * beat])};
            flow++;
          end
        end
        if (pix > PIX_DEPTH || cflow > CFLOW_DEPTH || homog > HOMOG_DEPTH || flow > FLOW_DEPTH) begin
          fail($sformatf("frame %s is larger than the bench stores", name));
          return;
        end
      end
    end

    info_mem[slot * INFO_DEPTH + 0] = pix;
    info_mem[slot * INFO_DEPTH + 1] = cflow;
    info_mem[slot * INFO_DEPTH + 2] = homog;
    info_mem[slot * INFO_DEPTH + 3] = flow;
    info_mem[slot * INFO_DEPTH + 4] = width;
    info_mem[slot * INFO_DEPTH + 5] = height;
    info_mem[slot * INFO_DEPTH + 6] = lambda;
    info_mem[slot * INFO_DEPTH + 7] = reach;
    for (int n = 0; n < 4; n++) info_mem[slot * INFO_DEPTH + 11 - n] = 32'(origins[n]);
    info_mem[slot * INFO_DEPTH + 12] = 32'(clamp(reach_events, 0, 16'hFFFF));
    info_mem[slot * INFO_DEPTH + 13] = 32'(clamp(offset_events, 0, 16'hFFFF));
    info_mem[slot * INFO_DEPTH + 14] = 0;
    info_mem[slot * INFO_DEPTH + 15] = rows;
    info_mem[slot * INFO_DEPTH + 16] = strips;
    note($sformatf("frame %s: %0d x %0d, LAMBDA %0d, REACH %0d, %s template, %0d samples beyond the reach, %0d clamped passes",
                   name, width, height, lambda, reach, flat ? "flat" : "random", reach_events, offset_events));
  endfunction

  // Stream state
  int plan [$];
  int feed_frame [3] = '{0, 0, 0};
  int feed_beat [3] = '{0, 0, 0};
  bit feed_offered [3] = '{0, 0, 0};
  logic [127:0] feed_data [3] = '{'0, '0, '0};
  longint feed_taken [3] = '{0, 0, 0};
  int gap_percent [3] = '{0, 0, 0};
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  int flow_frame = 0;
  int flow_beat = 0;
  int frames_done = 0;
  longint flow_taken = 0;
  longint frame_end_cycle = 0;
  longint first_pixel_cycle = 0;
  longint last_activity_cycle = 0;
  longint beat_cycle [FLOW_DEPTH];
  logic flow_last_valid = 1'b0;
  logic flow_last_ready = 1'b0;
  logic [63:0] flow_last_data = '0;
  logic [63:0] flow_got [FLOW_DEPTH];
  bit streams_in_reset = 1'b0;

  // Power-up run: every input stream offers a beat and flow_out_ready is high through the core reset.
  // Beats of flow-out in the first three edges belong to no frame and are not compared.
  bit power_up_offer = 1'b0;
  int quiet_samples = 0;

  // Strip ends held on pixel-in
  localparam int STRIP_END_GAP = 200;
  localparam int STRIP_TURN_EDGES = 7;
  bit strip_end_hold = 1'b0;
  bit turn_pending = 1'b0;
  longint turn_cycle = 0;
  int turn_expected = 0;

  // Status that the registers must show, in the order REACH_COUNT, OFFSET_COUNT, SAT_COUNT, FRAME_COUNT
  int frames_owed = 0;
  int frames_since_reset = 0;
  logic [15:0] count_now [4] = '{16'h0, 16'h0, 16'h0, 16'h0};
  logic [15:0] count_before [4] = '{16'h0, 16'h0, 16'h0, 16'h0};
  longint count_changed_index = 0;

  // Restart every stream on a new list of frames, given by slot
  function automatic void streams_restart(input int first = -1, input int second = -1, input int third = -1);
    plan.delete();
    if (first >= 0) plan.push_back(first);
    if (second >= 0) plan.push_back(second);
    if (third >= 0) plan.push_back(third);
    for (int stream = 0; stream < 3; stream++) begin
      feed_frame[stream] = 0;
      feed_beat[stream] = 0;
      feed_offered[stream] = 1'b0;
    end
    flow_frame = 0;
    flow_beat = 0;
    frames_done = 0;
    frames_owed = 0;
    flow_last_valid = 1'b0;
  endfunction

  function automatic logic [127:0] stream_beat(input int stream, input int slot, input int beat);
    case (stream)
      PIXEL: return pix_mem[slot * PIX_DEPTH + beat];
      COARSE: return {64'b0, cflow_mem[slot * CFLOW_DEPTH + beat]};
      default: return {64'b0, homog_mem[slot * HOMOG_DEPTH + beat]};
    endcase
  endfunction

  // Skip frames that have no beats on a stream
  function automatic void settle_feed(input int stream);
    while (feed_frame[stream] < plan.size() && feed_beat[stream] >= stream_count(plan[feed_frame[stream]], stream)) begin
      feed_frame[stream]++;
      feed_beat[stream] = 0;
    end
  endfunction

  // Drop the frame in flight on every stream, as the stream switch does at a core reset, so that
  // each stream goes on with the first beat of the next frame in the list
  function automatic void streams_abandon();
    int next;
    next = flow_frame + int'(flow_beat > 0);
    for (int stream = 0; stream < 3; stream++) begin
      settle_feed(stream);
      if (feed_frame[stream] + int'(feed_beat[stream] > 0) > next) next = feed_frame[stream] + int'(feed_beat[stream] > 0);
    end
    if (next > flow_frame) note($sformatf("core reset: frame %0d abandoned, the streams go on with frame %0d", next, next + 1));
    for (int stream = 0; stream < 3; stream++) begin
      feed_frame[stream] = next;
      feed_beat[stream] = 0;
      feed_offered[stream] = 1'b0;
    end
    flow_frame = next;
    flow_beat = 0;
    flow_last_valid = 1'b0;

    // Cancel every start and clear the status
    frames_owed = frames_done;
    frames_since_reset = 0;
    count_before = count_now;
    count_now = '{16'h0, 16'h0, 16'h0, 16'h0};
  endfunction

  // Tell whether a pixel-in beat is the last of a strip that another strip of the frame follows,
  // with the flow-out beat count up to that strip's end
  function automatic bit strip_end_beat(input int slot, input int beat, output int flow_end, output bit new_level);
    int pixels;
    int flows;
    pixels = 0;
    flows = 0;
    flow_end = 0;
    new_level = 1'b0;
    for (int n = 3; n >= 0; n--) begin
      for (int s = 0; 64 * s < level_width(slot, n); s++) begin
        pixels += 17 * (level_height(slot, n) + 47);
        flows += level_height(slot, n) * (strip_width(level_width(slot, n), s) / 2);
        if (beat == pixels - 1) begin
          flow_end = flows;
          new_level = 64 * (s + 1) >= level_width(slot, n);
          return !(n == 0 && new_level);
        end
        if (beat < pixels) return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // Hold the last pixel-in beat of a strip until its flow has left
  function automatic bit held_at_strip_end(input int stream);
    int flow_end;
    bit new_level;
    if (!strip_end_hold || stream != PIXEL) return 1'b0;
    if (!strip_end_beat(plan[feed_frame[PIXEL]], feed_beat[PIXEL], flow_end, new_level)) return 1'b0;
    if (flow_frame != feed_frame[PIXEL]) return flow_frame < feed_frame[PIXEL];
    return flow_beat < flow_end || core_cycle < beat_cycle[flow_end - 1] + longint'(STRIP_END_GAP);
  endfunction

  function automatic logic [127:0] idle_data(input int stream);
    return {draw(stream), draw(stream), draw(stream), draw(stream)};
  endfunction

  function automatic void drive_inputs();
    logic [31:0] noise;
    logic [127:0] offered [3];
    if (power_up_offer) begin
      for (int stream = 0; stream < 3; stream++) offered[stream] = idle_data(stream);
      pix_in_valid = 1'b1;
      pix_in_data = offered[PIXEL];
      cflow_in_valid = 1'b1;
      cflow_in_data = offered[COARSE][63:0];
      homog_in_valid = 1'b1;
      homog_in_data = offered[HOMOGRAPHY][63:0];
      return;
    end
    if (!core_rst_n && !streams_in_reset) streams_abandon();
    streams_in_reset = !core_rst_n;
    for (int stream = 0; stream < 3; stream++) begin
      settle_feed(stream);
      if (!core_rst_n) begin
        feed_offered[stream] = 1'b0;
      end else if (!feed_offered[stream] && feed_frame[stream] < plan.size() && !held_at_strip_end(stream) &&
                   !chance(stream, gap_percent[stream])) begin
        feed_offered[stream] = 1'b1;
        feed_data[stream] = stream_beat(stream, plan[feed_frame[stream]], feed_beat[stream]);

        // Fill the ignored top byte of pixel-in with noise
        if (stream == PIXEL) begin
          noise = draw(stream);
          feed_data[stream][127:120] = noise[7:0];
        end
      end
    end
    // Drive noise on the data of idle streams
    for (int stream = 0; stream < 3; stream++) begin
      if (!feed_offered[stream]) feed_data[stream] = idle_data(stream);
    end
    pix_in_valid = feed_offered[PIXEL];
    pix_in_data = feed_data[PIXEL];
    cflow_in_valid = feed_offered[COARSE];
    cflow_in_data = feed_data[COARSE][63:0];
    homog_in_valid = feed_offered[HOMOGRAPHY];
    homog_in_data = feed_data[HOMOGRAPHY][63:0];
  endfunction

  function automatic void sample_inputs();
    logic [2:0] ready;
    int flow_end;
    bit new_level;
    ready = {homog_in_ready, cflow_in_ready, pix_in_ready};
    for (int stream = 0; stream < 3; stream++) begin
      if (feed_offered[stream] && ready[stream] === 1'b1) begin
        if (stream == PIXEL && strip_end_hold &&
            strip_end_beat(plan[feed_frame[PIXEL]], feed_beat[PIXEL], flow_end, new_level)) begin
          turn_pending = 1'b1;
          turn_cycle = core_cycle;
          turn_expected = STRIP_TURN_EDGES + int'(new_level);
        end
        if (stream == PIXEL && feed_beat[PIXEL] == 0) first_pixel_cycle = core_cycle + 1;
        // Date the status change from a trailing beat of a frame that flow-out has completed
        if (feed_frame[stream] < flow_frame) count_changed_index = ring_index;
        feed_taken[stream]++;
        feed_beat[stream]++;
        feed_offered[stream] = 1'b0;
        last_activity_cycle = core_cycle;
      end
    end
  endfunction

  // Time the next strip's pixel-in ready from the last beat of the strip before it
  function automatic void check_strip_turn();
    longint edges;
    if (!turn_pending) return;

    // Count edges from the one that took the beat, which follows the sample that saw it taken
    edges = core_cycle - turn_cycle - 1;
    if (!core_rst_n) begin
      turn_pending = 1'b0;
    end else if (pix_in_ready === 1'b1) begin
      turn_pending = 1'b0;
      note($sformatf("pixel-in ready of the next strip rose on edge %0d after the strip's last beat", edges));
      if (edges != longint'(turn_expected)) begin
        fail($sformatf("pixel-in ready of the next strip rose on edge %0d after the strip's last beat, expected edge %0d",
                       edges, turn_expected));
      end
    end else if (edges >= longint'(turn_expected)) begin
      turn_pending = 1'b0;
      fail($sformatf("pixel-in ready of the next strip still low on edge %0d after the strip's last beat", edges));
    end
  endfunction

  function automatic void take_flow_beat();
    int slot;
    logic [63:0] expected;
    if (flow_frame >= plan.size()) begin
      fail($sformatf("flow-out beat %h arrived with no frame running", flow_out_data));
      return;
    end
    slot = plan[flow_frame];
    expected = flow_mem[slot * FLOW_DEPTH + flow_beat];
    if (flow_out_data !== expected) begin
      fail($sformatf("flow mismatch in frame %0d (case %s), beat %0d, %s: got u %0d v %0d, u %0d v %0d, expected u %0d v %0d, u %0d v %0d",
                     flow_frame + 1, slot_name[slot], flow_beat, flow_place(slot, flow_beat),
                     $signed(flow_out_data[15:0]), $signed(flow_out_data[31:16]), $signed(flow_out_data[47:32]), $signed(flow_out_data[63:48]),
                     $signed(expected[15:0]), $signed(expected[31:16]), $signed(expected[47:32]), $signed(expected[63:48])));
    end
    flow_got[flow_beat] = flow_out_data;
    beat_cycle[flow_beat] = core_cycle + 1;
    last_activity_cycle = core_cycle;
    flow_beat++;
    flow_taken++;
    if (flow_beat == flow_count(slot)) begin
      frames_done++;
      frames_since_reset++;
      count_before = count_now;
      for (int counter = 0; counter < 3; counter++) count_now[counter] = 16'(info(slot, 12 + counter));
      count_now[3] = 16'(frames_since_reset);
      count_changed_index = ring_index;
      frame_end_cycle = core_cycle + 1;
      note($sformatf("frame %0d (case %s) complete, %0d flow-out beats compared", flow_frame + 1, slot_name[slot], flow_beat));
      flow_frame++;
      flow_beat = 0;
    end
  endfunction

  // Drop flow_out_ready while the stream switch's channel is in reset
  function automatic void drive_ready();
    flow_out_ready = power_up_offer || (!ready_hold && chance(READY_SOURCE, ready_percent) && core_rst_n);
  endfunction

  function automatic void sample_flow();
    bit live;
    live = checks_armed && core_rst_n && core_edges_since_release > 2;
    if (live && $isunknown({pix_in_ready, cflow_in_ready, homog_in_ready, flow_out_valid})) begin
      fail("a ready or flow_out_valid is unknown");
    end
    if (live && flow_last_valid && !flow_last_ready && (flow_out_valid !== 1'b1 || flow_out_data !== flow_last_data)) begin
      fail("flow-out dropped or changed a beat before it was taken");
    end
    if (flow_out_valid === 1'b1 && flow_out_ready && !power_up_offer) take_flow_beat();
    flow_last_valid = core_rst_n && flow_out_valid === 1'b1;
    flow_last_ready = flow_out_ready;
    flow_last_data = flow_out_data;
  endfunction

  // Keep every ready and flow_out_valid low from the third edge after core_rst_n falls until the
  // first edge after the synchronized reset ends
  function automatic void check_core_quiet();
    if ((checks_armed || power_up_offer) &&
        ((!core_rst_n && core_edges_since_fall >= 3) || (core_rst_n && core_edges_since_release <= 2))) begin
      if (power_up_offer) quiet_samples++;
      if ({pix_in_ready, cflow_in_ready, homog_in_ready, flow_out_valid} !== 4'b0000) begin
        fail($sformatf("ready %b%b%b or flow_out_valid %b is not low during the core reset (%0d edges after the fall, %0d after the release)",
                       pix_in_ready, cflow_in_ready, homog_in_ready, flow_out_valid, core_edges_since_fall,
                       core_edges_since_release));
      end
    end
  endfunction

  initial begin : stream_engine
    forever begin
      @(core_drive);
      drive_inputs();
      drive_ready();
      @(core_sample);
      check_core_quiet();
      check_strip_turn();
      sample_inputs();
      sample_flow();
    end
  end

  // Register model
  logic [15:0] model [256];
  int config_lanes = 0;

  function automatic logic [15:0] writable_mask(input logic [7:0] address);
    case (address)
      REG_FRAME_WIDTH, REG_FRAME_HEIGHT, REG_LAMBDA, REG_BAND_ORIGIN_3, REG_BAND_ORIGIN_2, REG_BAND_ORIGIN_1,
      REG_BAND_ORIGIN_0: return 16'hFFFF;
      REG_REACH: return 16'h000F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit is_status(input logic [7:0] address);
    return address == REG_STATUS || address == REG_REACH_COUNT || address == REG_OFFSET_COUNT ||
           address == REG_SAT_COUNT || address == REG_FRAME_COUNT;
  endfunction

  function automatic void model_reset();
    for (int address = 0; address < 256; address++) model[address] = 16'h0000;
    model[REG_FRAME_WIDTH] = 16'd3840;
    model[REG_FRAME_HEIGHT] = 16'd2160;
    model[REG_LAMBDA] = 16'd64;
    model[REG_REACH] = 16'd2;
    model[REG_ID] = 16'h0FE1;
  endfunction

  // Ring history, one entry per ring_clk cycle
  logic history_in_valid [HISTORY];
  logic [7:0] history_in_data [HISTORY];
  logic history_out_valid [HISTORY];
  logic [7:0] history_out_data [HISTORY];
  bit history_reset [HISTORY];
  bit history_packet [HISTORY];
  logic [7:0] history_expect [HISTORY];
  logic [7:0] history_mask [HISTORY];
  bit history_low_byte [HISTORY];
  bit history_high_byte [HISTORY];
  logic [7:0] history_address [HISTORY];
  bit history_idle_rule [HISTORY];
  logic [15:0] history_allowed [HISTORY][3];
  int history_allowed_count [HISTORY];

  longint ring_checked = 0;
  longint ring_reset_index = -1000;
  int parse_length = 0;
  logic [7:0] parse_bytes [4];
  longint parse_index [4];
  logic [7:0] read_low = '0;
  logic [15:0] ring_read_value = '0;
  longint ring_reads_done = 0;
  longint packets_executed = 0;
  bit start_flag = 1'b0;
  longint start_cycle = 0;

  function automatic int place(input longint index);
    return int'(index % longint'(HISTORY));
  endfunction

  // Tell whether ring_rst_n was low at any sample from first to last
  function automatic bit reset_within(input longint first, input longint last);
    bit found;
    found = 1'b0;
    for (longint k = first; k <= last; k++) found |= k < 1 || history_reset[place(k)];
    return found;
  endfunction

  // A byte is taken unless its edge lies from the third edge after ring_rst_n falls to the second
  // edge after the synchronized reset ends
  function automatic bit ring_taken(input longint entry);
    return !reset_within(entry - 4, entry - 2);
  endfunction

  // A byte leaves unless ring_out_valid must be low when it would leave: reset from the third edge
  // after the fall, and every byte taken before it is flushed
  function automatic bit ring_passed(input longint entry);
    return !reset_within(entry - 4, entry + 1);
  endfunction

  // List the values that a status register may read on this cycle
  function automatic void allow_status(input int slot_index, input int counter);
    int count;
    longint settle;

    // Allow the status change up to COMPLETION_CYCLES core_clk cycles after the frame's last beat
    settle = longint'(STATUS_SETTLE) + longint'($ceil(COMPLETION_CYCLES * core_period / RING_PERIOD));
    history_allowed[slot_index][0] = count_now[counter];
    count = 1;
    if (ring_index - count_changed_index <= settle) begin
      history_allowed[slot_index][count] = count_before[counter];
      count++;
    end
    if (ring_index - ring_reset_index <= longint'(STATUS_SETTLE)) begin
      history_allowed[slot_index][count] = 16'h0000;
      count++;
    end
    history_allowed_count[slot_index] = count;
  endfunction

  // Record what the node must do with a packet that has ended
  function automatic void resolve_packet(input int length);
    logic [7:0] first;
    logic [7:0] address;
    logic [15:0] data;
    bit executed;
    int last;
    first = parse_bytes[0];
    executed = length == 4 && !first[7] && first[5:0] == NODE_ADDRESS;
    for (int k = 0; k < length; k++) begin
      history_packet[place(parse_index[k])] = 1'b1;
      history_expect[place(parse_index[k])] = parse_bytes[k];
      history_mask[place(parse_index[k])] = 8'hFF;
      history_low_byte[place(parse_index[k])] = 1'b0;
      history_high_byte[place(parse_index[k])] = 1'b0;
    end
    if (!executed) return;

    packets_executed++;
    history_expect[place(parse_index[0])] = first | 8'h80;
    address = parse_bytes[1];
    data = {parse_bytes[3], parse_bytes[2]};
    if (first[6]) begin
      last = place(parse_index[3]);
      history_low_byte[place(parse_index[2])] = 1'b1;
      history_high_byte[last] = 1'b1;
      history_address[last] = address;
      history_idle_rule[last] = 1'b0;
      history_allowed_count[last] = 0;
      if (address == REG_STATUS) begin
        history_expect[place(parse_index[2])] = 8'h00;
        history_mask[place(parse_index[2])] = 8'hFC;
        history_expect[last] = 8'h00;

        // Busy 0 with start pending 0 means that every frame started has completed, except
        // while the status registers read 0 after a ring reset
        history_idle_rule[last] = frames_done < frames_owed && ring_index - ring_reset_index > longint'(STATUS_SETTLE);
      end else if (is_status(address) || (address == REG_CONFIG && config_lanes == 0)) begin
        history_mask[place(parse_index[2])] = 8'h00;
        history_mask[last] = 8'h00;
        if (address != REG_CONFIG) allow_status(last, int'(address - REG_REACH_COUNT));
      end else if (address == REG_CONFIG) begin
        history_expect[place(parse_index[2])] = 8'(config_lanes);
        history_expect[last] = 8'h00;
      end else begin
        history_expect[place(parse_index[2])] = model[address][7:0];
        history_expect[last] = model[address][15:8];
      end
    end else begin
      model[address] = (model[address] & ~writable_mask(address)) | (data & writable_mask(address));
      if (address == REG_CTRL && data[0]) start_flag = 1'b1;
    end
  endfunction

  // Parse the byte of the current cycle; a byte that is not taken ends the packet in progress
  function automatic void parse_ring_input();
    if (!ring_taken(ring_index)) begin
      if (parse_length > 0) resolve_packet(parse_length);
      parse_length = 0;
      model_reset();
    end else if (ring_in_valid) begin
      parse_bytes[parse_length] = ring_in_data;
      parse_index[parse_length] = ring_index;
      parse_length++;
      if (parse_length == 4) begin
        resolve_packet(4);
        parse_length = 0;
      end
    end else if (parse_length > 0) begin
      resolve_packet(parse_length);
      parse_length = 0;
    end
  endfunction

  // Compare the byte that left for one that entered
  function automatic void check_ring_output(input longint entry);
    longint leave;
    logic [7:0] got;
    logic [15:0] value;
    bit allowed;
    string choices;
    leave = entry + longint'(RING_LATENCY);
    if (entry < 8 || !checks_armed) return;
    if (!ring_passed(entry)) begin
      if (history_out_valid[place(leave)] !== 1'b0) fail("ring_out_valid is not low during the ring reset");
      return;
    end
    if (history_out_valid[place(leave)] !== history_in_valid[place(entry)]) begin
      fail($sformatf("ring_out_valid is %b %0d cycles after ring_in_valid %b", history_out_valid[place(leave)],
                     RING_LATENCY, history_in_valid[place(entry)]));
      return;
    end
    if (history_in_valid[place(entry)] !== 1'b1 || !history_packet[place(entry)]) return;
    got = history_out_data[place(leave)];
    if ((got & history_mask[place(entry)]) !== (history_expect[place(entry)] & history_mask[place(entry)])) begin
      fail($sformatf("ring byte %h left as %h, expected %h (mask %h)", history_in_data[place(entry)], got,
                     history_expect[place(entry)], history_mask[place(entry)]));
    end
    if (history_low_byte[place(entry)]) read_low = got;
    if (!history_high_byte[place(entry)]) return;

    // Check the value of a completed read
    value = {got, read_low};
    ring_read_value = value;
    ring_reads_done++;
    if (history_address[place(entry)] == REG_CONFIG && config_lanes == 0) begin
      if (value != 16'd4 && value != 16'd2) fail($sformatf("CONFIG reads %h, not 2 or 4 lanes", value));
      else config_lanes = int'(value);
    end
    if (history_idle_rule[place(entry)] && value[1:0] == 2'b00) begin
      fail($sformatf("STATUS reads busy 0 and start pending 0 with %0d of %0d frames complete", frames_done, frames_owed));
    end
    if (history_allowed_count[place(entry)] > 0) begin
      allowed = 1'b0;
      choices = "";
      for (int k = 0; k < history_allowed_count[place(entry)]; k++) begin
        allowed |= value == history_allowed[place(entry)][k];
        choices = {choices, $sformatf(" %h", history_allowed[place(entry)][k])};
      end
      if (!allowed) fail($sformatf("register %h reads %h, expected one of%s", history_address[place(entry)], value, choices));
    end
  endfunction

  initial begin : ring_monitor
    for (int k = 0; k < HISTORY; k++) begin
      history_in_valid[k] = 1'b0;
      history_in_data[k] = '0;
      history_out_valid[k] = 1'b0;
      history_out_data[k] = '0;
      history_reset[k] = 1'b1;
      history_packet[k] = 1'b0;
      history_expect[k] = '0;
      history_mask[k] = '0;
      history_low_byte[k] = 1'b0;
      history_high_byte[k] = 1'b0;
      history_address[k] = '0;
      history_idle_rule[k] = 1'b0;
      history_allowed_count[k] = 0;
    end
    forever begin
      @(ring_sample);
      ring_index++;
      history_in_valid[place(ring_index)] = ring_in_valid;
      history_in_data[place(ring_index)] = ring_in_data;
      history_out_valid[place(ring_index)] = ring_out_valid;
      history_out_data[place(ring_index)] = ring_out_data;
      history_reset[place(ring_index)] = !ring_rst_n;
      history_packet[place(ring_index)] = 1'b0;
      history_low_byte[place(ring_index)] = 1'b0;
      history_high_byte[place(ring_index)] = 1'b0;
      history_idle_rule[place(ring_index)] = 1'b0;
      history_allowed_count[place(ring_index)] = 0;
      if (!ring_rst_n) ring_reset_index = ring_index;

      // Accept the counts from before a core reset until a status transfer after it
      if (!core_rst_n) count_changed_index = ring_index;
      parse_ring_input();
      while (ring_checked + longint'(RING_LATENCY) + 1 <= ring_index) begin
        ring_checked++;
        check_ring_output(ring_checked);
      end
      -> ring_tick;
    end
  end

  // Take the time of the ring_clk edge that accepts START
  always @(posedge ring_clk) begin
    if (start_flag) begin
      start_flag = 1'b0;
      start_cycle = core_cycle;
    end
  end

  // Ring driver
  logic [8:0] ring_queue [$];

  function automatic void queue_packet(input logic [7:0] first, input logic [7:0] address, input logic [15:0] data,
                                       input int length = 4);
    logic [7:0] bytes [4];
    bytes = '{first, address, data[7:0], data[15:8]};
    for (int k = 0; k < length; k++) ring_queue.push_back({1'b1, bytes[k]});
  endfunction

  function automatic void queue_gap(input int cycles);
    logic [31:0] noise;
    for (int k = 0; k < cycles; k++) begin
      noise = draw(RING_SOURCE);
      ring_queue.push_back({1'b0, noise[7:0]});
    end
  endfunction

  function automatic void queue_write(input logic [7:0] address, input logic [15:0] data);
    queue_packet({2'b00, NODE_ADDRESS}, address, data);
  endfunction

  // Drive the queued bytes on consecutive cycles, then wait until the last has been checked
  task automatic ring_flush(input bit wait_reply = 1'b1);
    logic [8:0] entry;
    logic [31:0] noise;
    longint last;
    last = ring_index;
    while (ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
      @(ring_drive);
      ring_in_valid = entry[8];
      ring_in_data = entry[7:0];
      last = ring_index + 1;
    end
    @(ring_drive);
    noise = draw(RING_SOURCE);
    ring_in_valid = 1'b0;
    ring_in_data = noise[7:0];
    if (wait_reply) begin
      while (ring_index < last + longint'(RING_LATENCY) + 1) @(ring_tick);
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    queue_write(address, data);
    ring_flush();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    longint reads_before;
    logic [31:0] noise;
    reads_before = ring_reads_done;
    noise = draw(RING_SOURCE);
    queue_packet({2'b01, NODE_ADDRESS}, address, noise[15:0]);
    ring_flush();
    if (ring_reads_done != reads_before + 1) fail($sformatf("read of register %h got no reply", address));
    value = ring_read_value;
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Read every register with a known value; the monitor compares them
  task automatic read_registers();
    logic [15:0] value;
    logic [7:0] addresses [12];
    addresses = '{REG_CTRL, REG_FRAME_WIDTH, REG_FRAME_HEIGHT, REG_LAMBDA, REG_REACH, REG_BAND_ORIGIN_3, REG_BAND_ORIGIN_2,
                  REG_BAND_ORIGIN_1, REG_BAND_ORIGIN_0, REG_CONFIG, REG_ID, 8'h06};
    foreach (addresses[k]) ring_read(addresses[k], value);
  endtask

  task automatic write_case_registers(input int slot);
    note($sformatf("write the registers of case %s", slot_name[slot]));
    queue_write(REG_FRAME_WIDTH, 16'(info(slot, 4)));
    queue_write(REG_FRAME_HEIGHT, 16'(info(slot, 5)));
    queue_write(REG_LAMBDA, 16'(info(slot, 6)));
    queue_write(REG_REACH, 16'(info(slot, 7)));
    queue_write(REG_BAND_ORIGIN_3, 16'(info(slot, 8)));
    queue_write(REG_BAND_ORIGIN_2, 16'(info(slot, 9)));
    queue_write(REG_BAND_ORIGIN_1, 16'(info(slot, 10)));
    queue_write(REG_BAND_ORIGIN_0, 16'(info(slot, 11)));
    ring_flush();
  endtask

  // Write START, and count the frame it must bring unless it is to be ignored or cancelled
  task automatic write_start(input bit runs = 1'b1);
    note(runs ? "write START" : "write START, which must not run");
    if (runs) frames_owed++;
    ring_write(REG_CTRL, 16'h0001);
  endtask

  // Poll STATUS until its two bits read as wanted
  task automatic wait_status(input logic [1:0] wanted, input int limit, input string what);
    logic [15:0] value;
    longint first;
    first = ring_index;
    ring_read(REG_STATUS, value);
    while (value[1:0] !== wanted) begin
      if (ring_index - first > longint'(limit)) begin
        fail($sformatf("STATUS still reads %h after %0d ring_clk cycles, waiting for %s", value, limit, what));
        return;
      end
      ring_read(REG_STATUS, value);
    end
  endtask

  task automatic expect_status(input logic [15:0] expected, input string what);
    expect_register(REG_STATUS, expected, {"STATUS ", what});
  endtask

  // Wait for frames to complete, with a bound on the wait and on the time without any transfer
  task automatic wait_frames(input int count, input longint limit);
    longint first;
    first = core_cycle;
    last_activity_cycle = core_cycle;
    while (frames_done < count) begin
      @(core_sample);
      if (core_cycle - first > limit) begin
        fail($sformatf("time-out: %0d of %0d frames after %0d core_clk cycles", frames_done, count, limit));
        finish_bench();
      end
      if (core_cycle - last_activity_cycle > 40000) begin
        fail($sformatf("no stream transfer for 40000 core_clk cycles, at flow-out beat %0d of frame %0d", flow_beat, flow_frame + 1));
        finish_bench();
      end
    end
  endtask

  // Wait until flow-out of the current frame reaches a beat
  task automatic wait_flow_beat(input int frame, input int beat, input longint limit);
    longint first;
    first = core_cycle;
    while (flow_frame < frame || (flow_frame == frame && flow_beat < beat)) begin
      @(core_sample);
      if (core_cycle - first > limit) begin
        fail($sformatf("time-out waiting for flow-out beat %0d of frame %0d", beat, frame + 1));
        finish_bench();
      end
    end
  endtask

  // Check that every input beat of the list of frames was taken
  function automatic void check_drained();
    for (int stream = 0; stream < 3; stream++) begin
      settle_feed(stream);
      if (feed_frame[stream] != plan.size()) begin
        fail($sformatf("stream %0d still holds beat %0d of frame %0d after the last frame", stream, feed_beat[stream],
                       feed_frame[stream] + 1));
      end
    end
  endfunction

  function automatic longint inputs_taken();
    return feed_taken[PIXEL] + feed_taken[COARSE] + feed_taken[HOMOGRAPHY];
  endfunction

  // Compare the event counters and FRAME_COUNT once the block is idle
  task automatic check_counters(input int slot, input int frame_count);
    wait_status(2'b00, 2000, "the end of the frame");
    ring_wait(STATUS_AGE + 6);
    expect_register(REG_REACH_COUNT, 16'(info(slot, 12)), "REACH_COUNT");
    expect_register(REG_OFFSET_COUNT, 16'(info(slot, 13)), "OFFSET_COUNT");
    expect_register(REG_SAT_COUNT, 16'(info(slot, 14)), "SAT_COUNT");
    expect_register(REG_FRAME_COUNT, 16'(frame_count), "FRAME_COUNT");
    expect_status(16'h0000, "after the frame");
    note($sformatf("counters of case %s checked", slot_name[slot]));
  endtask

  // Resets, asserted at a drive point and held for the minimum length
  task automatic core_reset_pulse();
    real deadline;
    @(core_drive);
    core_rst_n = 1'b0;
    deadline = $realtime + RESET_NS;
    while ($realtime < deadline) @(core_drive);
    core_rst_n = 1'b1;
  endtask

  // Hold ring_rst_n low for four ring_clk cycles from the current drive point, then wait until a
  // packet can arrive on the third edge after the synchronized reset ends
  task automatic ring_reset_now();
    ring_rst_n = 1'b0;
    repeat (4) @(ring_drive);
    ring_rst_n = 1'b1;
    repeat (3) @(ring_drive);
  endtask

  task automatic ring_reset_pulse();
    @(ring_drive);
    ring_reset_now();
  endtask

  // Assert the ring reset at the current ring drive point and the core reset at the next core drive point
  task automatic reset_now(input bit core, input bit ring);
    fork
      if (ring) ring_reset_now();
      if (core) core_reset_pulse();
    join
  endtask

  task automatic both_reset_pulse();
    @(ring_drive);
    reset_now(1'b1, 1'b1);
  endtask

  // Tests
  // Measure the pass from the middle rows of every full level-0 strip
  function automatic longint measure_pass(input int slot);
    longint interval;
    int rows;
    int first;
    int last;
    interval = 0;
    rows = 0;
    for (int s = 0; 64 * s < level_width(slot, 0); s++) begin
      if (strip_width(level_width(slot, 0), s) == 64) begin
        first = flow_row_start(slot, 0, s, level_height(slot, 0) / 4);
        last = flow_row_start(slot, 0, s, 3 * level_height(slot, 0) / 4);
        interval += beat_cycle[last] - beat_cycle[first];
        rows += level_height(slot, 0) / 2;
      end
    end
    return rows > 0 ? (interval + longint'(rows) - 1) / longint'(rows) : 0;
  endfunction

  // Cycles of the workload frame from its first pixel-in beat to its last flow-out beat on the frozen RTL
  localparam longint WORKLOAD_CYCLES = 62523;

  task automatic run_case(input string name, input bit figures, input int gap, input int ready);
    longint frame_cycles;
    longint busy_cycles;
    longint pass_cycles;
    longint strip_cycles;
    load_case(0, name);
    if (error_count > 0) return;
    gap_percent = '{gap, gap, gap};
    ready_percent = ready;
    streams_restart(0);
    write_case_registers(0);
    read_registers();
    write_start();
    wait_status(2'b01, 200, "the frame to start");
    wait_frames(1, 400000);
    check_drained();
    frame_cycles = frame_end_cycle - start_cycle;
    note($sformatf("frame of case %s took %0d core_clk cycles", name, frame_cycles));
    if (figures) begin
      pass_cycles = measure_pass(0);
      strip_cycles = (frame_cycles - longint'(info(0, 15)) * pass_cycles + longint'(info(0, 16)) - 1) / longint'(info(0, 16));
      $display("FIGURE pass_cycles %0d", pass_cycles);
      $display("FIGURE strip_cycles %0d", strip_cycles);
      $display("FIGURE lanes %0d", config_lanes);
      $display("FIGURE cycles %0d", frame_cycles);

      // Fail when the frame takes longer than on the frozen RTL
      busy_cycles = frame_end_cycle - first_pixel_cycle;
      note($sformatf("%0d cycles from the first pixel-in beat to the last flow-out beat, at most %0d allowed",
                     busy_cycles, WORKLOAD_CYCLES));
      if (busy_cycles > WORKLOAD_CYCLES) begin
        fail($sformatf("the workload frame took %0d cycles from its first pixel-in beat to its last flow-out beat, more than %0d",
                       busy_cycles, WORKLOAD_CYCLES));
      end
    end
    check_counters(0, 1);
  endtask

  // Hold flow_out_ready low, and see the inputs stop once the spare rows are full
  task automatic hold_ready(input int cycles, input int quiet);
    longint taken;
    note($sformatf("hold flow_out_ready low for %0d cycles at flow-out beat %0d", cycles, flow_beat));
    ready_hold = 1'b1;
    repeat (cycles - quiet) @(core_sample);
    taken = inputs_taken();
    repeat (quiet) @(core_sample);
    if (inputs_taken() != taken) begin
      fail($sformatf("%0d input beats were taken in the last %0d cycles of a flow_out_ready-low period",
                     inputs_taken() - taken, quiet));
    end
    ready_hold = 1'b0;
  endtask

  task automatic run_stalls();
    load_case(0, "small");
    if (error_count > 0) return;
    gap_percent = '{35, 50, 50};
    ready_percent = 60;
    strip_end_hold = 1'b1;
    streams_restart(0);
    write_case_registers(0);
    write_start();
    wait_flow_beat(0, flow_row_start(0, 0, 0, level_height(0, 0) / 2), 400000);
    hold_ready(4000, 1500);
    wait_flow_beat(0, flow_row_start(0, 0, 1, level_height(0, 0) / 3), 400000);
    hold_ready(4000, 1500);
    wait_frames(1, 400000);
    check_drained();
    check_counters(0, 1);
  endtask

  // Check that nothing runs and nothing is taken
  task automatic expect_idle(input string what);
    longint taken;
    taken = inputs_taken();
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0000, what);
    ring_wait(100);
    expect_status(16'h0000, what);
    if (inputs_taken() != taken) fail($sformatf("input beats were taken %s", what));
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [5:0] foreign [6];
    logic [7:0] counters [4];
    logic [7:0] unused [14];
    logic [15:0] patterns [4];
    logic [7:0] writable [8];
    load_case(0, "small");
    load_case(1, "small2");
    if (error_count > 0) return;
    gap_percent = '{5, 5, 5};
    ready_percent = 90;
    streams_restart(0, 1);
    write_case_registers(0);

    // Write START and the registers of small2 on the following ring cycles
    note("write START, then the registers of case small2 on the next ring cycles");
    frames_owed++;
    queue_write(REG_CTRL, 16'h0001);
    queue_write(REG_LAMBDA, 16'(info(1, 6)));
    queue_write(REG_REACH, 16'(info(1, 7)));
    queue_write(REG_BAND_ORIGIN_3, 16'(info(1, 8)));
    queue_write(REG_BAND_ORIGIN_2, 16'(info(1, 9)));
    queue_write(REG_BAND_ORIGIN_1, 16'(info(1, 10)));
    queue_write(REG_BAND_ORIGIN_0, 16'(info(1, 11)));
    ring_flush();
    wait_status(2'b01, 200, "busy without a pending start");
    read_registers();

    // Hold a second START while busy, and ignore a third
    write_start();
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0003, "with a frame running and a start pending");
    ring_write(REG_LAMBDA, 16'd64);
    ring_write(REG_REACH, 16'hFFF5);
    write_start(1'b0);
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0003, "after a START that must be ignored");

    // Pass packets for other nodes and answered packets unchanged
    note("send packets for other nodes and answered packets");
    foreign = '{6'h2D, 6'h2E, 6'h28, 6'h24, 6'h3C, 6'h0C};
    foreach (foreign[k]) begin
      queue_packet({2'b00, foreign[k]}, REG_LAMBDA, 16'h1111);
      queue_packet({2'b01, foreign[k]}, REG_ID, 16'h2222);
    end
    queue_packet({2'b10, NODE_ADDRESS}, REG_LAMBDA, 16'h3333);
    queue_packet({2'b11, NODE_ADDRESS}, REG_LAMBDA, 16'h4444);
    queue_packet({2'b10, NODE_ADDRESS}, REG_CTRL, 16'h0001);
    ring_flush();
    ring_wait(3);

    // Drop valid inside packets, then start a new one on the next valid byte
    note("drop valid inside packets");
    queue_packet({2'b00, NODE_ADDRESS}, REG_LAMBDA, 16'h5555, 1);
    queue_gap(1);
    queue_packet({2'b00, NODE_ADDRESS}, REG_LAMBDA, 16'h5555, 2);
    queue_gap(1);
    queue_packet({2'b00, NODE_ADDRESS}, REG_LAMBDA, 16'h5555, 3);
    queue_gap(1);
    queue_packet({2'b01, NODE_ADDRESS}, REG_ID, 16'h5555, 3);
    queue_gap(2);
    queue_packet({2'b00, NODE_ADDRESS}, REG_CTRL, 16'h0001, 3);
    queue_gap(1);
    queue_packet({2'b00, NODE_ADDRESS}, REG_BAND_ORIGIN_3, 16'h0000, 2);
    queue_gap(1);
    queue_write(REG_BAND_ORIGIN_3, 16'h0102);
    ring_flush();
    read_registers();
    ring_write(REG_BAND_ORIGIN_3, 16'(info(1, 8)));

    // Write read-only and unused addresses; the monitor compares the status reads with the last frame
    note("write read-only and unused addresses");
    ring_write(REG_CTRL, 16'hFFFE);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_read(REG_STATUS, value);
    counters = '{REG_REACH_COUNT, REG_OFFSET_COUNT, REG_SAT_COUNT, REG_FRAME_COUNT};
    foreach (counters[k]) begin
      ring_write(counters[k], 16'hFFFF);
      ring_read(counters[k], value);
    end
    ring_write(REG_CONFIG, 16'hFFFF);
    ring_write(REG_ID, 16'h0000);

    // Write unused addresses, among them the aliases of used ones
    unused = '{8'h06, 8'h07, 8'h0C, 8'h0F, 8'h14, 8'h18, 8'h1D, 8'h22, 8'h24, 8'h42, 8'h84, 8'h85, 8'h8B, 8'hFF};
    foreach (unused[k]) ring_write(unused[k], 16'hFFFF);

    // Read every address
    note("read every address");
    for (int address = 0; address < 256; address++) ring_read(8'(address), value);

    // Run both frames and nothing after them
    wait_frames(1, 400000);
    ring_wait(STATUS_AGE + 6);
    if (frames_done < 2) expect_status(16'h0001, "with the second frame running");
    wait_frames(2, 400000);
    check_drained();
    check_counters(1, 2);
    expect_idle("after the pending frame");

    // Write bit patterns to every read-write register and read them back
    note("write bit patterns to every read-write register");
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    writable = '{REG_FRAME_WIDTH, REG_FRAME_HEIGHT, REG_LAMBDA, REG_REACH, REG_BAND_ORIGIN_3, REG_BAND_ORIGIN_2,
                 REG_BAND_ORIGIN_1, REG_BAND_ORIGIN_0};
    foreach (patterns[p]) begin
      foreach (writable[k]) queue_write(writable[k], patterns[p]);
      ring_flush();
      read_registers();
    end
  endtask

  task automatic run_core_reset();
    logic [15:0] value;
    longint taken;
    longint first;
    load_case(0, "small");
    if (error_count > 0) return;
    gap_percent = '{10, 10, 10};
    ready_percent = 80;
    streams_restart(0, 0, 0);
    write_case_registers(0);
    write_start();
    wait_status(2'b01, 200, "the first frame to start");
    write_start();
    wait_frames(1, 400000);
    ring_wait(STATUS_AGE + 6);
    expect_register(REG_FRAME_COUNT, 16'h0001, "FRAME_COUNT after one frame");

    // Hold a third START pending while the second frame runs
    write_start();
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0003, "with the second frame running and a start pending");

    // Reach the middle of a level-0 strip with a beat waiting on every stream
    wait_flow_beat(1, flow_row_start(0, 0, 0, level_height(0, 0) / 2), 400000);
    note("wait for beats in flight on every stream");
    ready_hold = 1'b1;
    gap_percent = '{0, 0, 0};
    first = core_cycle;
    do begin
      @(core_sample);
      if (core_cycle - first > 20000) begin
        fail("no cycle with beats in flight on every stream");
        break;
      end
    end while (!(pix_in_valid && !pix_in_ready && cflow_in_valid && !cflow_in_ready && homog_in_valid && !homog_in_ready &&
                 flow_out_valid === 1'b1));

    // Assert the core reset alone; the streams drop the second frame and the start is cancelled
    note("assert core_rst_n for the minimum length");
    core_reset_pulse();
    ready_hold = 1'b0;
    taken = inputs_taken();

    // Access the ring on the first cycle after the reset ends
    ring_read(REG_LAMBDA, value);
    read_registers();
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0000, "after the core reset");
    expect_register(REG_REACH_COUNT, 16'h0000, "REACH_COUNT after the core reset");
    expect_register(REG_OFFSET_COUNT, 16'h0000, "OFFSET_COUNT after the core reset");
    expect_register(REG_SAT_COUNT, 16'h0000, "SAT_COUNT after the core reset");
    expect_register(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after the core reset");
    if (inputs_taken() != taken) fail("input beats were taken after the core reset before START");

    // Run the third frame from its first beat
    write_start();
    wait_frames(2, 400000);
    check_drained();
    check_counters(0, 1);
  endtask

  task automatic run_ring_reset();
    logic [8:0] bytes [12];
    logic [31:0] noise;
    load_case(0, "small");
    if (error_count > 0) return;
    gap_percent = '{10, 10, 10};
    ready_percent = 80;
    streams_restart(0);
    write_case_registers(0);
    write_start();
    wait_status(2'b01, 200, "the frame to start");
    write_start(1'b0);
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0003, "with a frame running and a start pending");
    wait_flow_beat(0, flow_row_start(0, 1, 0, level_height(0, 1) / 2), 400000);

    // Offer a write from the third edge after ring_rst_n falls and two more bytes up to the second
    // edge after the synchronized reset ends, none of which may be taken, then a write whose byte 0
    // arrives on the third edge after it ends, which must be executed
    note("assert ring_rst_n for the minimum length");
    bytes = '{9'h000, 9'h000, {1'b1, 2'b00, NODE_ADDRESS}, {1'b1, REG_REACH}, 9'h107, 9'h100,
              {1'b1, 2'b00, NODE_ADDRESS}, {1'b1, REG_REACH}, {1'b1, 2'b00, NODE_ADDRESS}, {1'b1, REG_LAMBDA}, 9'h123, 9'h101};
    @(ring_drive);
    ring_rst_n = 1'b0;
    foreach (bytes[k]) begin
      if (k > 0) @(ring_drive);
      if (k == 4) ring_rst_n = 1'b1;
      if (k == 8) note("write LAMBDA with byte 0 on the third edge after the synchronized reset ends");
      noise = draw(RING_SOURCE);
      ring_in_valid = bytes[k][8];
      ring_in_data = bytes[k][8] ? bytes[k][7:0] : noise[7:0];
    end
    @(ring_drive);
    ring_in_valid = 1'b0;
    ring_wait(RING_LATENCY + 1);
    read_registers();
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0001, "after the ring reset, with the frame running");

    // Finish the frame with the core's copy, and start nothing after it
    wait_frames(1, 400000);
    check_drained();
    check_counters(0, 1);
    expect_idle("after the ring reset lost the pending start");
  endtask

  // Reset at one ring_clk cycle of the register transfer after START, and see a consistent outcome
  task automatic sweep_point(input int kind, input int offset);
    string label;
    logic [15:0] value;
    longint taken;
    label = $sformatf("%s reset %0d ring_clk cycles after START", kind == 0 ? "core" : kind == 1 ? "ring" : "both", offset);
    streams_restart(0);
    write_case_registers(0);
    queue_write(REG_CTRL, 16'h0001);
    ring_flush(1'b0);
    repeat (offset) @(ring_drive);
    reset_now(kind != 1, kind != 0);
    if (kind != 1) streams_restart(0);
    taken = inputs_taken();
    ring_wait(2 * STATUS_AGE + 12);
    ring_read(REG_STATUS, value);

    // Only the ring reset alone can leave a frame running, the one the core had taken
    if (kind != 1 || value[0] !== 1'b1) begin
      if (value !== 16'h0000) fail($sformatf("STATUS reads %h after a %s", value, label));
      ring_wait(50);
      if (inputs_taken() != taken) fail($sformatf("input beats were taken with no frame running after a %s", label));
      note($sformatf("%s: idle", label));
    end else begin
      wait_flow_beat(0, flow_row_start(0, 2, 0, 0), 100000);
      note($sformatf("%s: the frame ran and level 3 matched", label));
    end
    both_reset_pulse();
    streams_restart();
  endtask

  task automatic run_resets();
    real deadline;
    real release_time;
    load_case(0, "small");
    if (error_count > 0) return;
    gap_percent = '{0, 0, 0};
    ready_percent = 100;
    streams_restart();

    // Reset the core alone while idle
    write_case_registers(0);
    note("assert core_rst_n alone while idle");
    core_reset_pulse();
    read_registers();
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0000, "after the core reset");
    expect_register(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after the core reset");

    // Reset the ring alone while idle
    note("assert ring_rst_n alone while idle");
    ring_reset_pulse();
    read_registers();
    ring_wait(STATUS_AGE + 6);
    expect_status(16'h0000, "after the ring reset");

    // Reset both together
    write_case_registers(0);
    note("assert both resets together while idle");
    both_reset_pulse();
    read_registers();
    expect_idle("after both resets");

    // Write START early in a core reset; the core's request after the reset cancels it
    note("write START just after core_rst_n falls");
    write_case_registers(0);
    streams_restart(0);
    @(core_drive);
    core_rst_n = 1'b0;
    deadline = $realtime + RESET_NS;
    write_start(1'b0);
    while ($realtime < deadline) @(core_drive);
    core_rst_n = 1'b1;
    expect_idle("after a START written during the core reset");

    // Write START on the last ring_clk edge before core_rst_n rises
    note("write START on the last ring_clk edge of a core reset");
    @(core_drive);
    core_rst_n = 1'b0;
    queue_write(REG_CTRL, 16'h0001);
    ring_flush(1'b0);
    @(core_drive);
    core_rst_n = 1'b1;
    expect_idle("after a START written at the end of the core reset");

    // Send START with byte 0 on the first ring_clk edge at least 8 cycles after the core reset ends
    note("write START 8 ring_clk cycles after core_rst_n rises");
    core_reset_pulse();
    release_time = $realtime;
    do @(ring_drive); while ($realtime + RING_PERIOD + RING_DRIVE_TO_EDGE < release_time + START_CANCEL_CYCLES * RING_PERIOD);
    write_start();
    wait_flow_beat(0, flow_row_start(0, 2, 0, 0), 100000);
    note("the frame started and level 3 matched");
    both_reset_pulse();
    streams_restart();

    // Sweep a reset over the register transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        sweep_point(kind, offset);
        if (error_count > 0) return;
      end
    end

    // Run a frame after all of it
    note("run a frame after the resets");
    streams_restart(0);
    write_case_registers(0);
    write_start();
    wait_frames(1, 400000);
    check_drained();
    check_counters(0, 1);
  endtask

  // Pass length that the specification allows at a reach
  function automatic longint pass_limit(input int reach);
    int r;
    r = (reach & 15) > 14 ? 14 : reach & 15;
    if (config_lanes == 2) return r <= 7 ? 128 : r == 8 ? 135 : r == 12 ? 149 : 100 + 4 * r;
    return 65 + 2 * r > 66 ? 65 + 2 * r : 66;
  endfunction

  // Run the frame of a slot to its end, optionally reading the counters of the frame before while it runs
  task automatic run_made_frame(input int slot, input int frame_count, input bit poll);
    logic [15:0] value;
    logic [7:0] counters [4];
    counters = '{REG_REACH_COUNT, REG_OFFSET_COUNT, REG_SAT_COUNT, REG_FRAME_COUNT};
    streams_restart(slot);
    write_case_registers(slot);
    read_registers();
    write_start();
    wait_status(2'b01, 200, "the frame to start");
    while (poll && frames_done < 1) begin
      foreach (counters[k]) ring_read(counters[k], value);
      ring_wait(150);
    end
    wait_frames(1, 400000);
    check_drained();
    check_counters(slot, frame_count);
  endtask

  function automatic logic [15:0] random_origin(input int limit);
    return {8'(signed_draw(limit)), 8'(signed_draw(limit))};
  endfunction

  // Frames that the bench makes, with the run's stalls; a width of 0 ends the list
  typedef struct {
    string name;
    int width;
    int height;
    int lambda;
    int reach;
    bit flat;
    int gap;
    int ready;
    logic [15:0] origins [4];
  } made_frame_t;

  task automatic run_made_frames(input made_frame_t frames [6]);
    longint pass_cycles;
    for (int frame = 0; frame < 6 && frames[frame].width > 0; frame++) begin
      gap_percent = '{frames[frame].gap, frames[frame].gap, frames[frame].gap};
      ready_percent = frames[frame].ready;
      make_frame(frame % 2, frames[frame].name, frames[frame].width, frames[frame].height, frames[frame].lambda,
                 frames[frame].reach, frames[frame].origins, frames[frame].flat);
      if (error_count > 0) return;
      run_made_frame(frame % 2, frame + 1, frame > 0);

      // Check the pass length of frames without stalls
      if (frames[frame].gap == 0 && frames[frame].ready == 100) begin
        pass_cycles = measure_pass(frame % 2);
        note($sformatf("a pass takes %0d cycles at REACH %0d, at most %0d allowed", pass_cycles, frames[frame].reach,
                       pass_limit(frames[frame].reach)));
        if (pass_cycles > pass_limit(frames[frame].reach)) begin
          fail($sformatf("a pass takes %0d cycles at REACH %0d, more than %0d", pass_cycles, frames[frame].reach,
                         pass_limit(frames[frame].reach)));
        end
      end
    end
  endtask

  task automatic run_reach();
    made_frame_t frames [6];

    // Clamp every offset and put every sample beyond the reach, at REACH 15 and without stalls
    frames[0] = '{"far", 256, 64, 0, 15, 1'b0, 0, 100, '{16'h8080, 16'h7F7F, 16'h7F80, 16'h807F}};

    // Run narrow strips and the smallest height with a flat template, at REACH 0 and with stalls
    frames[1] = '{"narrow", 144, 16, 16'hFFFF, 0, 1'b1, 25, 70, '{16'h0, 16'h0, 16'h0, 16'h0}};
    for (int n = 0; n < 4; n++) frames[1].origins[n] = random_origin(12);

    // Run REACH 9 with a flat template and light stalls
    frames[2] = '{"reach9", 192, 24, 0, 9, 1'b1, 5, 90, '{16'h0, 16'h0, 16'h0, 16'h0}};
    for (int n = 0; n < 4; n++) frames[2].origins[n] = random_origin(12);

    // Clamp every offset the other way at REACH 7
    frames[3] = '{"far7", 128, 16, 1, 7, 1'b0, 5, 90, '{16'h7F7F, 16'h8080, 16'h807F, 16'h7F80}};

    // Run REACH 8, whose two-lane passes take an odd 135 cycles, with a flat template
    frames[4] = '{"reach8", 128, 16, 1, 8, 1'b1, 0, 100, '{16'h7F7F, 16'h8080, 16'h807F, 16'h7F80}};

    // Run REACH 14, whose two-lane fill of a pass ends after the next pass's first band reads
    frames[5] = '{"reach14", 128, 16, 1, 14, 1'b1, 0, 100, '{16'h0, 16'h0, 16'h0, 16'h0}};
    run_made_frames(frames);
    if (error_count > 0) return;

    // Run the model's REACH 14 case without stalls, whose strips' right columns sample the last
    // register-file columns of a pass
    load_case(0, "reach14");
    if (error_count > 0) return;
    gap_percent = '{0, 0, 0};
    ready_percent = 100;
    run_made_frame(0, 7, 1'b0);
    if (error_count > 0) return;
    run_tall(8);
  endtask

  // The frame that fails at REACH 8: flow-out columns 58 to 61 of every full strip are wrong
  task automatic run_reach8();
    made_frame_t frames [6];
    frames[0] = '{"reach8", 128, 16, 1, 8, 1'b1, 0, 100, '{16'h7F7F, 16'h8080, 16'h807F, 16'h7F80}};
    frames[1].width = 0;
    frames[2].width = 0;
    frames[3].width = 0;
    frames[4].width = 0;
    frames[5].width = 0;
    run_made_frames(frames);
  endtask

  // Hold flow-out at the start of a tall frame, so that the seed unit fills every flow row at level 3
  // and must keep a finished word until the loader can take it
  task automatic run_tall(input int frame_count);
    logic [15:0] origins [4];
    longint homography_before;
    longint homography_taken;
    origins = '{16'h0, 16'h0, 16'h0, 16'h0};
    make_frame(0, "tall", 128, 160, 1, 2, origins, 1'b1);
    if (error_count > 0) return;
    gap_percent = '{0, 0, 0};
    ready_percent = 100;
    streams_restart(0);
    write_case_registers(0);
    homography_before = feed_taken[HOMOGRAPHY];
    write_start();
    hold_ready(6000, 1500);

    // Fail when the seed unit took every row, because then it was never held
    homography_taken = feed_taken[HOMOGRAPHY] - homography_before;
    note($sformatf("%0d of %0d homography-in beats taken while flow-out was held", homography_taken, info(0, 2)));
    if (homography_taken >= longint'(info(0, 2))) fail("the seed unit took every homography row while flow-out was held");
    wait_frames(1, 400000);
    check_drained();
    check_counters(0, frame_count);
  endtask

  // Assert the core reset alone at points across a frame, and see the block idle after each
  task automatic run_core_states();
    longint taken;
    longint first;
    int points [7];
    string labels [7];
    load_case(0, "small");
    if (error_count > 0) return;
    gap_percent = '{5, 5, 5};
    ready_percent = 90;
    write_case_registers(0);
    read_registers();
    points[0] = 0;
    points[1] = flow_row_start(0, 3, 0, 1);
    points[2] = flow_row_start(0, 2, 0, 0);
    points[3] = flow_row_start(0, 1, 0, level_height(0, 1) / 2);
    points[4] = flow_row_start(0, 0, 1, 0);
    points[5] = flow_count(0) - 8;
    points[6] = flow_row_start(0, 0, 0, 8);
    labels = '{"during the first strip's preload", "in a level-3 pass", "between levels 3 and 2", "in a level-1 strip",
               "between two level-0 strips", "in the last row of the frame", "with flow_out_ready held low"};
    for (int point = 0; point < 7; point++) begin
      streams_restart(0);
      write_start();
      if (point == 0) begin
        taken = feed_taken[PIXEL];
        first = core_cycle;
        while (feed_taken[PIXEL] == taken && core_cycle - first < 20000) @(core_sample);
      end else begin
        wait_flow_beat(0, points[point], 400000);
      end
      if (point == 6) begin
        ready_hold = 1'b1;
        repeat (3000) @(core_sample);
      end

      note($sformatf("assert core_rst_n %s", labels[point]));
      core_reset_pulse();
      ready_hold = 1'b0;
      taken = inputs_taken();
      ring_wait(STATUS_AGE + 6);
      expect_status(16'h0000, {"after a core reset ", labels[point]});
      expect_register(REG_REACH_COUNT, 16'h0000, "REACH_COUNT after the core reset");
      expect_register(REG_OFFSET_COUNT, 16'h0000, "OFFSET_COUNT after the core reset");
      expect_register(REG_SAT_COUNT, 16'h0000, "SAT_COUNT after the core reset");
      expect_register(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after the core reset");
      if (inputs_taken() != taken) fail({"input beats were taken after a core reset ", labels[point]});
    end

    // Run the frame whole after them
    note("run the frame whole");
    streams_restart(0);
    write_start();
    wait_frames(1, 400000);
    check_drained();
    check_counters(0, 1);
  endtask

  // Power up with every input stream offering a beat from before the first core_clk edge. The main
  // block holds core_rst_n low from before that edge; the quiet check covers the window.
  task automatic end_power_up();
    power_up_offer = 1'b0;
    $asserton;
    note($sformatf("ready and flow_out_valid checked low on %0d samples from the third edge of the power-up reset",
                   quiet_samples));
    if (quiet_samples < 10) fail($sformatf("the power-up reset window was checked on only %0d samples", quiet_samples));
    read_registers();
    expect_idle("after the power-up reset");
  endtask

  // Run the offsets case, then the converge case after a core reset
  task automatic run_offsets_converge();
    run_case("offsets", 1'b0, 5, 90);
    if (error_count > 0) return;
    note("assert core_rst_n for the minimum length before the converge case");
    core_reset_pulse();
    ring_wait(STATUS_AGE + 6);
    run_converge();
  endtask

  // Run a translated frame whose level 0 starts from a uniform coarser flow, and measure the
  // level-0 flow against the true motion from the case's goal file
  task automatic run_converge();
    logic [31:0] goal [4];
    int level_strips;
    int first_cflow;
    int first_flow;
    int pixels;
    int packet_column;
    logic [63:0] word;
    real true_u;
    real true_v;
    real bound;
    real u;
    real v;
    real start_error;
    real final_error;

    // Read the true flow and the bound
    for (int k = 0; k < 4; k++) goal[k] = EMPTY;
    $readmemh("tests/cases/converge/goal.hex", goal);
    if (goal[2] === EMPTY || goal[3] !== EMPTY) begin
      fail("case converge: goal.hex is missing or does not hold 3 values");
      return;
    end
    true_u = real'($signed(goal[0])) / 32.0;
    true_v = real'($signed(goal[1])) / 32.0;
    bound = real'(goal[2]) / 1000.0;

    run_case("converge", 1'b0, 0, 100);
    if (frames_done < 1) return;

    // Measure the start flow that coarser-flow-in gave level 0, and the flow that came out
    level_strips = (level_width(0, 0) + 63) / 64;
    first_cflow = stream_count(0, COARSE) - level_strips * level_height(0, 0) * 16;
    first_flow = flow_row_start(0, 0, 0, 0);
    start_error = 0.0;
    final_error = 0.0;
    pixels = 0;
    for (int s = 0; s < level_strips; s++) begin
      for (int y = 0; y < level_height(0, 0); y++) begin
        for (int x = 0; x < strip_width(level_width(0, 0), s); x++) begin
          packet_column = x >> 1;
          word = cflow_mem[first_cflow + (s * level_height(0, 0) + y) * 16 + packet_column / 2];
          u = 2.0 * real'($signed(word[32 * (packet_column % 2) +: 16])) / 32.0;
          v = 2.0 * real'($signed(word[32 * (packet_column % 2) + 16 +: 16])) / 32.0;
          start_error += $sqrt((u - true_u) ** 2 + (v - true_v) ** 2);
          word = flow_got[flow_row_start(0, 0, s, y) + x / 2];
          u = real'($signed(word[32 * (x % 2) +: 16])) / 32.0;
          v = real'($signed(word[32 * (x % 2) + 16 +: 16])) / 32.0;
          final_error += $sqrt((u - true_u) ** 2 + (v - true_v) ** 2);
          pixels++;
        end
      end
    end
    if (pixels == 0 || first_flow < 0) begin
      fail("no level-0 pixel to measure");
      return;
    end
    start_error /= real'(pixels);
    final_error /= real'(pixels);
    note($sformatf("level 0, %0d pixels: mean distance to the true flow (%0.3f, %0.3f) %0.3f px at the start, %0.3f px after four iterations, at most %0.3f px allowed",
                   pixels, true_u, true_v, start_error, final_error, bound));
    if (start_error <= bound) fail($sformatf("the level-0 start flow is already within %0.3f px of the true flow", bound));
    if (final_error > bound) begin
      fail($sformatf("the level-0 flow ends %0.3f px from the true flow on average, more than %0.3f px", final_error, bound));
    end
  endtask

  // Watchdog
  real watchdog_ns = 1000000.0;

  initial begin : watchdog
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: the test did not end within %0.0f ns", watchdog_ns));
    finish_bench();
  end

  initial begin : main
    int seed;
    seed = 1;
    model_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int source = 0; source < 6; source++) random_state[source] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(source) << 24) ^ 32'h1;
    note($sformatf("seed %0d, core_clk period %0.4f ns", seed, core_period));
    // Hold the design's assertions off until the core reset has acted, because from a random start
    // the reset synchronizer can show a reset on the first edge and none on the second, which arms
    // them on random state
    if (test_name == "power_up" || test_name == "resets") begin
      $assertoff;
      power_up_offer = 1'b1;
      pix_in_valid = 1'b1;
      cflow_in_valid = 1'b1;
      homog_in_valid = 1'b1;
      flow_out_ready = 1'b1;
    end

    // Assert both resets with an edge at the start and hold them for the minimum length
    #0.01;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #10.0;
    checks_armed = 1'b1;
    #(RESET_NS - 10.0);
    @(core_drive);
    core_rst_n = 1'b1;
    @(ring_drive);
    ring_rst_n = 1'b1;
    repeat (3) @(ring_drive);
    note("both resets released");

    case (test_name)
      "workload": run_case("workload", 1'b1, 0, 100);
      "stalls": run_stalls();
      "edges": run_case("edges", 1'b0, 5, 90);
      "clamp": run_case("clamp", 1'b0, 5, 90);
      "boundary": run_case("boundary", 1'b0, 5, 90);
      "offsets": run_offsets_converge();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets": begin
        end_power_up();
        run_resets();
      end
      "reach": run_reach();
      "reach8": run_reach8();
      "core_states": run_core_states();
      "tall": run_tall(1);
      "power_up": end_power_up();
      "converge": run_converge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ring_wait(4);
    finish_bench();
  end

endmodule
