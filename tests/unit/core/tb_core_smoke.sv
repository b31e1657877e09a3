// Core smoke bench

module tb_core_smoke #(
  parameter int LANES = 4
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PIX_DEPTH = 65536;
  localparam int FLOW_DEPTH = 32768;
  localparam logic [5:0] NODE = 6'h2C;

  // Ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] pix_in_data = '0;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic  [63:0] cflow_in_data = '0;
  logic         cflow_in_valid = 1'b0;
  logic         cflow_in_ready;
  logic  [63:0] homog_in_data = '0;
  logic         homog_in_valid = 1'b0;
  logic         homog_in_ready;
  logic  [63:0] flow_out_data;
  logic         flow_out_valid;
  logic         flow_out_ready = 1'b0;
  logic   [7:0] ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic   [7:0] ring_out_data;
  logic         ring_out_valid;
  logic  [15:0] scan_out;

  ofe #(.LANES(LANES)) dut (
    .pix_in_data    (pix_in_data),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .cflow_in_data  (cflow_in_data),
    .cflow_in_valid (cflow_in_valid),
    .cflow_in_ready (cflow_in_ready),
    .homog_in_data  (homog_in_data),
    .homog_in_valid (homog_in_valid),
    .homog_in_ready (homog_in_ready),
    .flow_out_data  (flow_out_data),
    .flow_out_valid (flow_out_valid),
    .flow_out_ready (flow_out_ready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #0.3367 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  // Case files
  logic  [31:0] info [32];
  logic [127:0] pix [PIX_DEPTH];
  logic  [63:0] cflow [PIX_DEPTH];
  logic  [63:0] homog [PIX_DEPTH];
  logic  [63:0] flow [FLOW_DEPTH];
  string        folder;
  int           stall_percent;
  int           reach_override;
  bit           slots_only;
  int           errors = 0;
  longint       cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Random valid and ready gaps
  function automatic bit go();
    return stall_percent == 0 || $urandom_range(99) >= stall_percent;
  endfunction

  // Stream drivers
  task automatic drive_pix(input int count);
    for (int beat = 0; beat < count; beat++) begin
      while (!go()) @(negedge core_clk);
      pix_in_data = pix[beat];
      pix_in_valid = 1'b1;
      @(posedge core_clk);
      while (!pix_in_ready) @(posedge core_clk);
      @(negedge core_clk);
      pix_in_valid = 1'b0;
    end
  endtask

  task automatic drive_cflow(input int count);
    for (int beat = 0; beat < count; beat++) begin
      while (!go()) @(negedge core_clk);
      cflow_in_data = cflow[beat];
      cflow_in_valid = 1'b1;
      @(posedge core_clk);
      while (!cflow_in_ready) @(posedge core_clk);
      @(negedge core_clk);
      cflow_in_valid = 1'b0;
    end
  endtask

  task automatic drive_homog(input int count);
    for (int beat = 0; beat < count; beat++) begin
      while (!go()) @(negedge core_clk);
      homog_in_data = homog[beat];
      homog_in_valid = 1'b1;
      @(posedge core_clk);
      while (!homog_in_ready) @(posedge core_clk);
      @(negedge core_clk);
      homog_in_valid = 1'b0;
    end
  endtask

  // Flow-out monitor: compare each beat and time the rows
  int     beats_out = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = 0;
  longint row_cycle [$];
  int     row_beat_next = 0;

  always @(negedge core_clk) begin
    flow_out_ready <= go();
  end

  always @(posedge core_clk) begin
    if (flow_out_valid && flow_out_ready) begin
      if (flow_out_data !== flow[beats_out] && !slots_only) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_core_smoke: beat %0d is %h, expected %h", beats_out, flow_out_data, flow[beats_out]);
        end
      end
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (beats_out == row_beat_next) begin
        row_cycle.push_back(cycle);
        row_beat_next = row_beat_next + int'(dut.u_sequencer.strip_width) / 2;
      end
      beats_out++;
    end
  end

  // Ring packets
  task automatic ring_send(input logic [7:0] bytes [4]);
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_data = bytes[index];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] bytes [4];
    bytes[0] = {2'b00, NODE};
    bytes[1] = address;
    bytes[2] = value[7:0];
    bytes[3] = value[15:8];
    ring_send(bytes);
  endtask

  logic [15:0] read_value;
  int          ring_byte = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (ring_byte == 2) read_value[7:0] = ring_out_data;
      if (ring_byte == 3) read_value[15:8] = ring_out_data;
      ring_byte = (ring_byte + 1) % 4;
    end
  end

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [7:0] bytes [4];
    bytes[0] = {2'b01, NODE};
    bytes[1] = address;
    bytes[2] = 8'h00;
    bytes[3] = 8'h00;
    ring_send(bytes);
    repeat (4) @(negedge ring_clk);
    value = read_value;
  endtask

  // Check a status register
  task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== 16'(expected)) begin
      $display("tb_core_smoke: %s reads %0d, expected %0d", name, value, expected);
      errors++;
    end else begin
      $display("tb_core_smoke: %s %0d", name, value);
    end
  endtask

  initial begin
    longint start_cycle;
    int     timeout_cycles;

    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/small";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    slots_only = $value$plusargs("reach=%d", reach_override);
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/pix.hex"}, pix);
    $readmemh({folder, "/cflow.hex"}, cflow);
    $readmemh({folder, "/homog.hex"}, homog);
    $readmemh({folder, "/flow.hex"}, flow);
    $display("tb_core_smoke: case %s, %0d x %0d, r %0d, %0d flow-out beats, stall %0d%%", folder, info[4], info[5],
             info[7], info[3], stall_percent);

    // Reset both domains
    repeat (20) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    // Registers and START
    $display("tb_core_smoke: writing registers");
    ring_write(8'h02, 16'(info[4]));
    ring_write(8'h03, 16'(info[5]));
    ring_write(8'h04, 16'(info[6]));
    ring_write(8'h05, slots_only ? 16'(reach_override) : 16'(info[7]));
    ring_write(8'h08, 16'(info[8]));
    ring_write(8'h09, 16'(info[9]));
    ring_write(8'h0A, 16'(info[10]));
    ring_write(8'h0B, 16'(info[11]));
    ring_write(8'h00, 16'h0001);
    start_cycle = cycle;
    $display("tb_core_smoke: frame started");

    timeout_cycles = 200 * info[3] + 200000;
    fork
      drive_pix(int'(info[0]));
      drive_cflow(int'(info[1]));
      drive_homog(int'(info[2]));
      begin
        while (beats_out < int'(info[3]) && cycle - start_cycle < longint'(timeout_cycles)) begin
          @(posedge core_clk);
          if (beats_out % 1024 == 0 && flow_out_valid && flow_out_ready) begin
            $display("tb_core_smoke: %0d of %0d beats at cycle %0d", beats_out, info[3], cycle - start_cycle);
          end
        end
      end
    join_any
    wait (beats_out >= int'(info[3]) || cycle - start_cycle >= longint'(timeout_cycles));
    if (beats_out < int'(info[3])) begin
      $display("tb_core_smoke: time-out with %0d of %0d beats", beats_out, info[3]);
      errors++;
    end
    $display("tb_core_smoke: FIGURE cycles %0d", last_beat_cycle - start_cycle);

    // Pass cycles from the row interval in the middle of the frame's last strip
    if (row_cycle.size() > 40) begin
      longint pass_cycles;
      longint strip_cycles;
      pass_cycles = (row_cycle[row_cycle.size() - 10] - row_cycle[row_cycle.size() - 30] + 10) / 20;
      strip_cycles = ((last_beat_cycle - start_cycle) - longint'(info[15]) * pass_cycles) / longint'(info[16]);
      $display("tb_core_smoke: FIGURE pass_cycles %0d", pass_cycles);
      $display("tb_core_smoke: FIGURE strip_cycles %0d", strip_cycles);
    end
    report_latency();
    report_distances();

    // Counters over the ring
    repeat (40) @(negedge ring_clk);
    if (slots_only) begin
      $display("tb_core_smoke: reach %0d ran to the end; flow values are not compared", reach_override);
      $display("tb_core_smoke: %s", errors == 0 ? "PASS" : "FAIL");
      $finish;
    end
    expect_register("REACH_COUNT", 8'h10, info[12]);
    expect_register("OFFSET_COUNT", 8'h11, info[13]);
    expect_register("SAT_COUNT", 8'h12, info[14]);
    expect_register("FRAME_COUNT", 8'h13, 32'd1);

    if (fill_errors != 0) begin
      $display("tb_core_smoke: %0d fill pixels differ", fill_errors);
      errors++;
    end
    if (input_errors != 0) begin
      $display("tb_core_smoke: %0d lane inputs differ", input_errors);
      errors++;
    end
    if (iteration_errors != 0) begin
      $display("tb_core_smoke: %0d iteration words differ", iteration_errors);
      errors++;
    end
    $display("tb_core_smoke: %0d errors", errors);
    $display("tb_core_smoke: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Iteration flows of the model, checked at every flow SRAM write
  logic [255:0] iteration [1 << 20];
  bit           check_iterations;
  string        iteration_file;
  int           strip_base = 0;
  int           table_base = 0;
  int           pix_base = 0;
  int           strip_rows = 0;
  int           strip_width_now = 0;
  int           iteration_errors = 0;

  initial begin
    check_iterations = $value$plusargs("iterations=%s", iteration_file);
    if (check_iterations) $readmemh(iteration_file, iteration);
  end

  function automatic void compare_word(input string what, input int step, input int row, input int word,
                                       input logic [255:0] value);
    logic [255:0] expected;
    logic [255:0] mask;
    expected = iteration[strip_base + (step * strip_rows + row) * 8 + word];
    mask = '0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (8 * word + pixel < strip_width_now) mask[32 * pixel +: 32] = '1;
    end
    if ((value & mask) !== (expected & mask)) begin
      iteration_errors++;
      if (iteration_errors <= 10) begin
        $display("tb_core_smoke: cycle %0d %s iteration %0d row %0d word %0d is %h, expected %h", cycle, what, step, row,
                 word, value & mask, expected & mask);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (check_iterations) begin
      if (dut.u_sequencer.strip_start) begin
        strip_base = strip_base + 5 * strip_rows * 8;
        table_base = table_base + strip_rows;
        pix_base = pix_base + (strip_rows == 0 ? 0 : (strip_rows + 47) * 17);
        strip_rows = int'(dut.u_sequencer.level_rows);
        strip_width_now = int'(dut.u_sequencer.strip_width);
      end
      if (dut.u_flow.load_valid && dut.u_flow.load_ready) begin
        compare_word("load", 0, int'(dut.u_flow.load_row), int'(dut.u_flow.load_word), dut.u_flow.load_data);
      end
      for (int macro = 0; macro < 2; macro++) begin
        if (dut.flow_sram_ce[macro] && dut.flow_sram_we[macro] && dut.u_flow.write_any[macro]) begin
          compare_word($sformatf("stream %0d", dut.u_flow.write_stream[macro]), int'(dut.u_flow.write_stream[macro]) + 1,
                       int'(dut.u_flow.write_row[macro]), int'(dut.u_flow.write_index[macro]), dut.flow_sram_wdata[macro]);
        end
      end
    end
  end

  // Lane inputs against the model at their cycles after t0
  logic [255:0] template_table [1 << 18];
  logic [255:0] tensor_table [1 << 19];
  int           input_errors = 0;
  bit           check_inputs;
  string        table_folder;

  initial begin
    check_inputs = check_iterations && $value$plusargs("tables=%s", table_folder);
    if (check_inputs) begin
      $readmemh({table_folder, "/tmpl.hex"}, template_table);
      $readmemh({table_folder, "/tens.hex"}, tensor_table);
    end
  end

  int  slot_x [4][16];
  int  slot_row [4][16];
  bit  slot_on [4][16];
  int  slot_dx [4][16];
  int  slot_dy [4][16];
  int  slot_stream [4][16];
  int  slot_base [4];

  function automatic void compare_pixel(input string what, input int lane, input int x, input int row,
                                        input logic [63:0] value, input logic [63:0] expected);
    if (x >= 0 && x < strip_width_now && row >= 0 && row < strip_rows && value !== expected) begin
      input_errors++;
      if (input_errors <= 12) begin
        $display("tb_core_smoke: cycle %0d lane %0d %s pixel %0d row %0d is %h, expected %h", cycle, lane, what, x, row,
                 value, expected);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (check_inputs) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int age = 15; age > 0; age--) begin
          slot_stream[lane][age] = slot_stream[lane][age - 1];
          slot_x[lane][age] = slot_x[lane][age - 1];
          slot_row[lane][age] = slot_row[lane][age - 1];
          slot_on[lane][age] = slot_on[lane][age - 1];
          slot_dx[lane][age] = slot_dx[lane][age - 1];
          slot_dy[lane][age] = slot_dy[lane][age - 1];
        end
        slot_on[lane][0] = dut.lane_pixel_valid[lane];
        slot_x[lane][0] = int'(dut.lane_pixel_x[lane]);
        // With two lanes, iteration 1 of a lane works six rows behind its iteration 0
        if (dut.lane_pass_start[lane]) slot_base[lane] = int'($signed(dut.lane_row_y[lane]));
        slot_stream[lane][0] = lane + LANES * int'(dut.lane_pixel_iteration[lane]);
        slot_row[lane][0] = slot_base[lane] - 6 * int'(dut.lane_pixel_iteration[lane]);
        slot_dx[lane][0] = dut.lane_pass_start[lane] ? int'($signed(dut.lane_dx[lane])) : slot_dx[lane][1];
        slot_dy[lane][0] = dut.lane_pass_start[lane] ? int'($signed(dut.lane_dy[lane])) : slot_dy[lane][1];
        if (slot_on[lane][0] && slot_x[lane][0] < 64 && slot_row[lane][0] >= 0 && slot_row[lane][0] < strip_rows) begin
          compare_pixel("flow_in", lane, slot_x[lane][0], slot_row[lane][0], 64'(dut.lane_flow[lane]),
            64'(iteration[strip_base + (slot_stream[lane][0] * strip_rows + slot_row[lane][0]) * 8 + slot_x[lane][0] / 8][32 * (slot_x[lane][0] % 8) +: 32]));
        end
        if (slot_on[lane][4] && slot_x[lane][4] < strip_width_now && slot_row[lane][4] >= 0 && slot_row[lane][4] < strip_rows) begin
          logic [31:0] pixel_flow;
          int          position_x;
          int          position_y;
          int          sample_x;
          int          sample_y;
          logic [39:0] quad;
          pixel_flow = iteration[strip_base + (slot_stream[lane][4] * strip_rows + slot_row[lane][4]) * 8 + slot_x[lane][4] / 8][32 * (slot_x[lane][4] % 8) +: 32];
          position_x = 32 * (int'(dut.u_sequencer.strip_x0) + slot_x[lane][4]) + int'($signed(pixel_flow[15:0]));
          position_y = 32 * slot_row[lane][4] + int'($signed(pixel_flow[31:16]));
          sample_x = (position_x >>> 5) - (int'(dut.u_sequencer.strip_x0) - 32 + int'(dut.origin_x));
          sample_y = (position_y >>> 5) + 21 - int'(dut.origin_y);
          for (int corner = 0; corner < 4; corner++) begin
            int column;
            int pair;
            column = sample_x + corner % 2;
            pair = sample_y + corner / 2;
            if (column >= 0 && column < 128 && pair >= 0 && pair < strip_rows + 47) begin
              quad[10 * corner +: 10] = pix[pix_base + pair * 17 + column / 12][10 * (column % 12) +: 10];
            end else begin
              quad[10 * corner +: 10] = 'x;
            end
          end
          if (!$isunknown(quad) && dut.lane_rf_quad[lane] !== quad && input_errors < 12
              && (position_x >>> 5) - int'(dut.u_sequencer.strip_x0) - slot_x[lane][4] - slot_dx[lane][4] <= int'(dut.reach)
              && (position_x >>> 5) - int'(dut.u_sequencer.strip_x0) - slot_x[lane][4] - slot_dx[lane][4] >= -int'(dut.reach)
              && (position_y >>> 5) - slot_row[lane][4] - slot_dy[lane][4] <= 2
              && (position_y >>> 5) - slot_row[lane][4] - slot_dy[lane][4] >= -2) begin
            $display("tb_core_smoke: cycle %0d lane %0d quad pixel %0d row %0d is %h, expected %h (flow %h)", cycle, lane,
                     slot_x[lane][4], slot_row[lane][4], dut.lane_rf_quad[lane], quad, pixel_flow);
            input_errors++;
          end
        end
        if (slot_on[lane][6] && slot_x[lane][6] < 64 && slot_row[lane][6] >= 0 && slot_row[lane][6] < strip_rows) begin
          compare_pixel("tmpl_in", lane, slot_x[lane][6], slot_row[lane][6], 64'(dut.lane_tmpl[lane]),
            64'(template_table[(table_base + slot_row[lane][6]) * 8 + slot_x[lane][6] / 8][32 * (slot_x[lane][6] % 8) +: 32]));
        end
        if (slot_on[lane][10] && slot_x[lane][10] >= 2 && slot_row[lane][10] >= 2 && slot_row[lane][10] - 2 < strip_rows) begin
          compare_pixel("tens_in", lane, slot_x[lane][10] - 2, slot_row[lane][10] - 2, dut.lane_tens[lane],
            tensor_table[(table_base + slot_row[lane][10] - 2) * 16 + (slot_x[lane][10] - 2) / 4][64 * ((slot_x[lane][10] - 2) % 4) +: 64]);
        end
        if (slot_on[lane][12] && slot_x[lane][12] >= 2 && slot_row[lane][12] >= 2 && slot_row[lane][12] - 2 < strip_rows) begin
          compare_pixel("old_flow_in", lane, slot_x[lane][12] - 2, slot_row[lane][12] - 2, 64'(dut.lane_old_flow[lane]),
            64'(iteration[strip_base + (slot_stream[lane][12] * strip_rows + slot_row[lane][12] - 2) * 8 + (slot_x[lane][12] - 2) / 8][32 * ((slot_x[lane][12] - 2) % 8) +: 32]));
        end
      end
    end
  end

  // Register-file columns against the band in the pixel-in stream
  int fill_column = 0;
  int fill_errors = 0;
  int fill_pass [$];
  int fill_dxc [$];
  int fill_dyc [$];

  always @(posedge core_clk) begin
    if (check_inputs) begin
      if (dut.u_sequencer.pass_commit && !dut.u_sequencer.pass_mini) begin
        fill_pass.push_back(int'(dut.u_sequencer.pass_row));
        fill_dxc.push_back(int'($signed(dut.u_sequencer.pass_dxc)));
        fill_dyc.push_back(int'($signed(dut.u_sequencer.pass_dyc)));
      end
      if (dut.fill_valid) begin
        for (int row = 0; row < 16; row++) begin
          int pair;
          int column;
          logic [9:0] expected;
          pair = fill_pass[0] + 10 + fill_dyc[0] + row;
          column = 32 + fill_dxc[0] - int'(dut.reach) + fill_column;
          expected = pix[pix_base + pair * 17 + column / 12][10 * (column % 12) +: 10];
          if (dut.fill_data[10 * row +: 10] !== expected) begin
            fill_errors++;
            if (fill_errors <= 10) begin
              $display("tb_core_smoke: cycle %0d fill pass %0d column %0d row %0d is %h, expected %h", cycle,
                       fill_pass[0], fill_column, row, dut.fill_data[10 * row +: 10], expected);
            end
          end
        end
        fill_column++;
        if (fill_column == 65 + 2 * int'(dut.reach)) begin
          fill_column = 0;
          void'(fill_pass.pop_front());
          void'(fill_dxc.pop_front());
          void'(fill_dyc.pop_front());
        end
      end
    end
  end

  // Band writes against the pixel-in stream
  int band_errors = 0;

  always @(posedge core_clk) begin
    if (check_inputs) begin
      for (int cursor = 0; cursor < 3; cursor++) begin
        if (dut.u_loader.u_band.cursor_write[cursor]) begin
          int pair;
          int word;
          logic [29:0] expected;
          logic [29:0] value;
          pair = int'(dut.u_loader.u_band.cursor_pair[cursor]);
          word = int'(dut.u_loader.u_band.cursor_word[cursor]);
          expected = pix[pix_base + pair * 17 + word / 4][30 * (word % 4) +: 30];
          value = dut.u_loader.u_band.band_write_data[dut.u_loader.u_band.cursor_macro[cursor]];
          if (value !== expected && band_errors < 10) begin
            band_errors++;
            $display("tb_core_smoke: cycle %0d band pair %0d word %0d is %h, expected %h", cycle, pair, word, value, expected);
          end
        end
      end
    end
  end

  // Progress trace of the sequencer
  bit trace;

  initial trace = $test$plusargs("trace");

  always @(posedge core_clk) begin
    if (trace && dut.u_sequencer.strip_start) begin
      $display("tb_core_smoke: cycle %0d strip x0 %0d width %0d rows %0d level3 %b", cycle, dut.u_sequencer.strip_x0,
               dut.u_sequencer.strip_width, dut.u_sequencer.level_rows, dut.u_sequencer.strip_level3);
    end
    if (trace && dut.u_sequencer.pass_commit) begin
      $display("tb_core_smoke: cycle %0d pass %0d band_start %0d slot %0d", cycle, dut.u_sequencer.pass_row,
               dut.u_sequencer.pass_band_start, dut.u_sequencer.pass_band_slot);
    end
  end

  always @(posedge core_clk) begin
    if (trace && cycle % 2000 == 0) begin
      $display("tb_core_smoke: cycle %0d state %0d pairs %0d tmpl %0d tens %0d flow %0d offsets %0d drained %0d final %0d",
               cycle, dut.u_sequencer.state, dut.band_pairs_done, dut.tmpl_rows_done, dut.tens_rows_done,
               dut.flow_rows_loaded, dut.offset_valid, dut.rows_drained, dut.rows_final);
    end
  end

  // Latency intervals on the flow SRAM ports: the old-flow read of a word to the write of its update,
  // and the warp read of the same word two rows down, the newest row of the window, to that write
  longint old_read_at [2][64];
  longint warp_read_at [2][64];
  longint old_interval_max = -1;
  longint warp_interval_max = -1;
  int     old_intervals = 0;
  int     warp_intervals = 0;
  int     unpaired_writes = 0;
  int     strip_rows_now = 0;
  longint late_old_max = -1;
  longint late_warp_max = -1;

  initial begin
    for (int macro = 0; macro < 2; macro++) begin
      for (int address = 0; address < 64; address++) begin
        old_read_at[macro][address] = -1;
        warp_read_at[macro][address] = -1;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      int address;
      int newest;
      int row;
      bit late;
      longint interval;
      address = int'(dut.flow_sram_addr[macro]);
      newest = ((address / 8 + 1) % 8) * 8 + address % 8;
      row = int'(dut.u_flow.write_row[macro]);
      late = dut.u_flow.write_index[macro] == 3'd7;
      if (dut.flow_sram_ce[macro] && !dut.flow_sram_we[macro] && dut.u_flow.decide_kind[macro] == 2'd0) begin
        warp_read_at[macro][address] = cycle;
      end
      if (dut.flow_sram_ce[macro] && !dut.flow_sram_we[macro] && dut.u_flow.decide_kind[macro] == 2'd1) begin
        old_read_at[macro][address] = cycle;
      end
      if (dut.flow_sram_ce[macro] && dut.flow_sram_we[macro] && dut.u_flow.write_any[macro]) begin
        if (old_read_at[macro][address] < 0) begin
          unpaired_writes++;
        end else begin
          interval = cycle - old_read_at[macro][address];
          old_intervals++;
          if (interval > old_interval_max) old_interval_max = interval;
          if (late && interval > late_old_max) late_old_max = interval;
        end
        // Rows near the bottom of the frame have no newest row inside it
        if (row + 2 < strip_rows_now) begin
          if (warp_read_at[macro][newest] < 0) begin
            unpaired_writes++;
          end else begin
            interval = cycle - warp_read_at[macro][newest];
            warp_intervals++;
            if (interval > warp_interval_max) warp_interval_max = interval;
            if (late && interval > late_warp_max) late_warp_max = interval;
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (dut.u_sequencer.strip_start) strip_rows_now <= int'(dut.u_sequencer.level_rows);
  end

  // Hold the sequencer's gap check low at random, so that passes follow at many distances
  int hold_percent;

  initial begin
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 0;
  end

  always @(negedge core_clk) begin
    if (hold_percent > 0) begin
      if ($urandom_range(99) < hold_percent) begin
        force dut.u_sequencer.gap_ready = 1'b0;
      end else begin
        release dut.u_sequencer.gap_ready;
      end
    end
  end

  // Count the distances between consecutive pass commits
  int     pass_distance[int];
  longint last_commit = -1;

  always @(posedge core_clk) begin
    if (dut.u_sequencer.strip_start) begin
      last_commit = -1;
    end else if (dut.u_sequencer.commit) begin
      if (last_commit >= 0) pass_distance[int'(cycle - last_commit)]++;
      last_commit = cycle;
    end
  end

  function automatic void report_distances();
    string line;
    line = "";
    foreach (pass_distance[distance]) line = {line, $sformatf(" %0d:%0d", distance, pass_distance[distance])};
    $display("tb_core_smoke: pass distances (cycles:count)%s", line);
  endfunction

  function automatic void report_latency();
    $display("tb_core_smoke: FIGURE lanes %0d", LANES);
    $display("tb_core_smoke: FIGURE old_to_write_max %0d", old_interval_max);
    $display("tb_core_smoke: FIGURE warp_to_write_max %0d", warp_interval_max);
    $display("tb_core_smoke: latency intervals measured on %0d and %0d writes, %0d writes without their read",
             old_intervals, warp_intervals, unpaired_writes);
    if (late_old_max >= 0) begin
      $display("tb_core_smoke: largest intervals of the word 7 writes: %0d and %0d", late_old_max,
               late_warp_max);
    end
    if (unpaired_writes != 0 || old_intervals == 0 || warp_intervals == 0) errors++;
  endfunction

endmodule
