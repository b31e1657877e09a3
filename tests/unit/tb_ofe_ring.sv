// Ring node unit test

module tb_ofe_ring;

  timeunit 1ps;
  timeprecision 1ps;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  always #5000 ring_clk = ~ring_clk;
  always #337 core_clk = ~core_clk;

  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [3:0]  lanes;
  logic        core_rst;
  logic        cfg_load;
  logic        cfg_start;
  logic [15:0] cfg_width;
  logic [15:0] cfg_height;
  logic [15:0] cfg_lambda;
  logic [3:0]  cfg_reach;
  logic [63:0] cfg_origin;
  logic        core_idle;
  logic        core_busy;
  logic [15:0] stat_reach;
  logic [15:0] stat_offset;
  logic [15:0] stat_sat;
  logic [15:0] stat_frames;

  ofe_ring dut (.*);

  localparam logic [5:0] NODE = 6'h2C;

  int errors = 0;
  int checked_bytes = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("tb_ofe_ring: %0t ps: %s", $time, message);
    end
  endtask

  // Register model
  logic [15:0] model [32];
  logic [15:0] status_model [5];

  function automatic logic [15:0] reset_value(input int address);
    case (address)
      2: return 16'd3840;
      3: return 16'd2160;
      4: return 16'd64;
      5: return 16'd2;
      default: return 16'd0;
    endcase
  endfunction

  task automatic model_reset();
    for (int address = 0; address < 32; address++) begin
      model[address] = reset_value(address);
    end
  endtask

  function automatic logic [15:0] model_read(input logic [7:0] address);
    case (address)
      8'h01: return status_model[0];
      8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B: return model[address[4:0]];
      8'h05: return {12'd0, model[5][3:0]};
      8'h10: return status_model[1];
      8'h11: return status_model[2];
      8'h12: return status_model[3];
      8'h13: return status_model[4];
      8'h1E: return {12'd0, lanes};
      8'h1F: return 16'h0FE1;
      default: return 16'd0;
    endcase
  endfunction

  function automatic bit model_writable(input logic [7:0] address);
    return address inside {8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B};
  endfunction

  // Ring edges are numbered; a byte driven after edge k must leave after edge k + 4
  int edge_count = 0;
  logic [8:0] expected [int];
  logic [7:0] responses [$];
  logic       check_output = 1'b1;

  always @(posedge ring_clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge ring_clk) begin
    logic [8:0] wanted;
    wanted = expected.exists(edge_count) ? expected[edge_count] : 9'd0;
    if (check_output) begin
      checked_bytes++;
      if ({ring_out_valid, ring_out_valid ? ring_out_data : 8'd0} !== wanted) begin
        fail($sformatf("ring out after edge %0d is %b/%h, expected %b/%h", edge_count, ring_out_valid,
                       ring_out_data, wanted[8], wanted[7:0]));
      end
    end
    if (expected.exists(edge_count - 8)) begin
      expected.delete(edge_count - 8);
    end
    if (ring_out_valid) begin
      responses.push_back(ring_out_data);
      if (responses.size() > 8) begin
        void'(responses.pop_front());
      end
    end
  end

  // Drive a packet of up to four bytes with no gaps, and schedule what must come out
  task automatic send(input logic [7:0] bytes [4], input int count, output logic [15:0] value);
    logic [7:0] outgoing [4];
    bit executed;
    bit is_read;
    logic [7:0] address;
    int first_edge;
    executed = count == 4 && !bytes[0][7] && bytes[0][5:0] == NODE;
    is_read = bytes[0][6];
    address = bytes[1];
    value = model_read(address);
    outgoing = bytes;
    if (executed) begin
      outgoing[0] = bytes[0] | 8'h80;
      if (is_read) begin
        outgoing[2] = value[7:0];
        outgoing[3] = value[15:8];
      end
    end
    @(negedge ring_clk);
    first_edge = edge_count;
    for (int index = 0; index < count; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      expected[first_edge + index + 4] = {1'b1, outgoing[index]};
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    // writes take effect on the edge that samples byte 3
    if (executed && !is_read && model_writable(address)) begin
      model[address[4:0]] = {bytes[3], bytes[2]};
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    logic [7:0] bytes [4];
    logic [15:0] unused;
    bytes = '{{2'b00, NODE}, address, value[7:0], value[15:8]};
    send(bytes, 4, unused);
    idle($urandom_range(2));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic [7:0] bytes [4];
    bytes = '{{2'b01, NODE}, address, 8'($urandom), 8'($urandom)};
    send(bytes, 4, value);
    idle(4);
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [15:0] value;
    read_register(address, value);
  endtask

  // Core model: a frame runs for a while after cfg_start
  logic [115:0] expected_copy;
  logic [115:0] other_copy;
  bit           other_allowed = 1'b0;
  int loads = 0;
  int starts = 0;
  int frame_cycles = 6000;
  int frame_left = 0;
  bit expect_start = 1'b0;
  bit start_free = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      frame_left <= 0;
      stat_frames <= 16'd0;
    end else begin
      if (cfg_load) begin
        loads++;
        if ({cfg_width, cfg_height, cfg_lambda, cfg_reach, cfg_origin} !== expected_copy
            && !(other_allowed && {cfg_width, cfg_height, cfg_lambda, cfg_reach, cfg_origin} === other_copy)) begin
          fail($sformatf("copy %h, expected %h", {cfg_width, cfg_height, cfg_lambda, cfg_reach, cfg_origin},
                         expected_copy));
        end
        if (cfg_start !== expect_start && !start_free) begin
          fail($sformatf("cfg_start %b, expected %b", cfg_start, expect_start));
        end
      end else if (cfg_start) begin
        fail("cfg_start without cfg_load");
      end
      if (cfg_start) begin
        starts++;
        frame_left <= frame_cycles;
      end else if (frame_left > 0) begin
        frame_left <= frame_left - 1;
        if (frame_left == 1) begin
          stat_frames <= stat_frames + 16'd1;
        end
      end
    end
  end

  assign core_busy = frame_left > 0;
  assign core_idle = frame_left == 0;

  function automatic logic [115:0] model_copy();
    return {model[2], model[3], model[4], model[5][3:0], model[8], model[9], model[10], model[11]};
  endfunction

  // Status as the ring must show it once a transfer has passed
  task automatic settle_status(input bit pending);
    idle(30);
    status_model[0] = {14'd0, pending, core_busy};
    status_model[1] = stat_reach;
    status_model[2] = stat_offset;
    status_model[3] = stat_sat;
    status_model[4] = stat_frames;
  endtask

  // Resets, with the pin held low for 40 ns or more
  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    #($urandom_range(9000));
    ring_rst_n = 1'b0;
    check_output = 1'b0;
    #(40000 + cycles * 10000);
    ring_rst_n = 1'b1;
    model_reset();
    for (int index = 0; index < 5; index++) begin
      status_model[index] = 16'd0;
    end
    expected.delete();
    idle(4);
    check_output = 1'b1;
  endtask

  task automatic core_reset(input int nanoseconds);
    @(negedge core_clk);
    core_rst = 1'b1;
    #(nanoseconds * 1000);
    @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  // Status word that the core loaded with its acknowledge; it must hold while the ring's request stands
  logic [64:0] status_loaded;
  bit          status_watch = 1'b0;

  always @(negedge core_clk) begin
    if (status_watch) begin
      if (dut.status_hold !== status_loaded) begin
        fail($sformatf("status word changed to %h while the ring's request stands, loaded %h", dut.status_hold,
                       status_loaded));
        status_watch = 1'b0;
      end
    end
  end

  // Assert the core reset after the ring_clk edge that first samples a status acknowledge, so the
  // reset falls between the load and the ring node's take. The counts change with the reset as the
  // core's do, so a word reloaded in the reset differs from the one loaded.
  task automatic status_reset_take();
    logic [64:0] taken;
    logic [15:0] loaded_status [5];
    realtime acknowledged;
    realtime reset_time;
    stat_reach = 16'hA5C3;
    stat_offset = 16'h5A3C;
    stat_sat = 16'h0FF1;
    idle(40);
    fork
      @(posedge dut.status_ack);
      idle(100);
    join_any
    disable fork;
    if (dut.status_ack !== 1'b1) begin
      fail("no status acknowledge within 100 ring_clk cycles");
      return;
    end
    status_loaded = dut.status_hold;
    acknowledged = $realtime;
    status_watch = 1'b1;
    @(posedge ring_clk);
    #100;
    if (!dut.status_req || !dut.status_ack) begin
      fail("no status transfer in progress at the ring_clk edge after the acknowledge");
    end
    @(negedge core_clk);
    core_rst = 1'b1;
    reset_time = $realtime;
    stat_reach = 16'd0;
    stat_offset = 16'd0;
    stat_sat = 16'd0;

    // The ring node takes the word on the edge that lowers its request
    fork
      @(negedge dut.status_req);
      idle(10);
    join_any
    disable fork;
    #1;
    if (dut.status_req !== 1'b0) begin
      fail("the ring node took no status within 10 ring_clk cycles of the core reset");
    end
    taken = {dut.status_busy, dut.status_reach, dut.status_offset, dut.status_sat, dut.status_frames};
    status_watch = 1'b0;
    $display("tb_ofe_ring: status loaded %h, core reset %0.1f ns and take %0.1f ns after the acknowledge, taken %h",
             status_loaded, (reset_time - acknowledged) / 1000.0, ($realtime - acknowledged) / 1000.0, taken);
    if (taken !== status_loaded) begin
      fail($sformatf("ring node took status %h, loaded at the acknowledge as %h", taken, status_loaded));
    end

    // Read the status back over the ring while the core stays in reset, so no transfer follows
    loaded_status = '{{15'd0, status_loaded[64]}, status_loaded[63:48], status_loaded[47:32], status_loaded[31:16],
                      status_loaded[15:0]};
    for (int index = 0; index < 5; index++) begin
      status_model[index] = loaded_status[index];
    end
    check_register(8'h01);
    check_register(8'h10);
    check_register(8'h11);
    check_register(8'h12);
    check_register(8'h13);
    @(negedge core_clk);
    core_rst = 1'b0;
    settle_status(1'b0);
    check_register(8'h10);
  endtask

  logic [15:0] value;
  logic [15:0] model_saved [32];
  logic [7:0]  bytes [4];
  int start_loads;
  int first_edge;

  initial begin
    ring_rst_n = 1'b0;
    core_rst = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    lanes = 4'd4;
    stat_reach = 16'd0;
    stat_offset = 16'd0;
    stat_sat = 16'd0;
    model_reset();
    for (int index = 0; index < 5; index++) begin
      status_model[index] = 16'd0;
    end
    expected_copy = model_copy();
    check_output = 1'b0;
    idle(6);
    ring_rst_n = 1'b1;
    core_reset(100);
    idle(6);
    check_output = 1'b1;

    // Copy after both resets, with reset values
    $display("tb_ofe_ring: copy after reset");
    idle(30);
    if (loads != 1 || starts != 0) begin
      fail($sformatf("%0d copies and %0d starts after reset, expected 1 and 0", loads, starts));
    end

    // Reset values, identifier, configuration and unused addresses
    $display("tb_ofe_ring: reset values and read-only registers");
    for (int address = 0; address < 32; address++) begin
      check_register(8'(address));
    end
    check_register(8'h7F);
    check_register(8'hFF);
    write_register(8'h1F, 16'h1234);
    write_register(8'h1E, 16'h000F);
    write_register(8'h13, 16'h5555);
    write_register(8'h07, 16'h7777);
    check_register(8'h1F);
    check_register(8'h1E);
    check_register(8'h07);

    // Writes and read back
    $display("tb_ofe_ring: writes and reads");
    for (int round = 0; round < 40; round++) begin
      logic [7:0] address;
      address = 8'($urandom_range(1, 15));
      if ($urandom_range(1)) begin
        write_register(address, 16'($urandom));
      end else begin
        check_register(address);
      end
    end
    foreach (model[address]) begin
      check_register(8'(address));
    end

    // Packets for other nodes, answered packets and back-to-back traffic pass unchanged
    $display("tb_ofe_ring: forwarding");
    for (int round = 0; round < 60; round++) begin
      logic [7:0] first;
      first = 8'($urandom);
      if (first[5:0] == NODE) begin
        first[7] = 1'b1;
      end
      bytes = '{first, 8'($urandom_range(15)), 8'($urandom), 8'($urandom)};
      send(bytes, 4, value);
      if ($urandom_range(2) == 0) begin
        idle($urandom_range(3));
      end
    end

    // Packets cut short: nothing is executed and the bytes pass unchanged
    $display("tb_ofe_ring: packets cut short");
    for (int count = 1; count < 4; count++) begin
      bytes = '{{2'b00, NODE}, 8'h04, 8'h34, 8'h12};
      send(bytes, count, value);
      idle(2);
      bytes = '{{2'b01, NODE}, 8'h1F, 8'h00, 8'h00};
      send(bytes, count, value);
      idle(2);
    end
    check_register(8'h04);

    // START takes a snapshot; later writes apply to the next frame
    $display("tb_ofe_ring: START and snapshot");
    stat_reach = 16'd11;
    stat_offset = 16'd22;
    stat_sat = 16'd33;
    write_register(8'h02, 16'd1920);
    write_register(8'h0A, 16'hFE03);
    expected_copy = model_copy();
    expect_start = 1'b1;
    start_loads = loads;
    write_register(8'h00, 16'h0001);
    write_register(8'h02, 16'd640);
    write_register(8'h05, 16'd7);
    idle(20);
    if (loads != start_loads + 1 || starts != 1) begin
      fail("START did not start a frame with its snapshot");
    end
    settle_status(1'b0);
    check_register(8'h01);
    check_register(8'h10);
    check_register(8'h11);
    check_register(8'h12);

    // A START while a frame runs is held; a second one is ignored
    $display("tb_ofe_ring: pending start");
    expected_copy = model_copy();
    write_register(8'h00, 16'h0001);
    settle_status(1'b1);
    check_register(8'h01);
    write_register(8'h03, 16'd720);
    write_register(8'h00, 16'h0001);
    write_register(8'h04, 16'd99);
    wait (starts == 2);
    settle_status(1'b0);
    check_register(8'h01);
    check_register(8'h13);
    wait (core_idle);
    settle_status(1'b0);
    check_register(8'h01);
    check_register(8'h13);

    // Core reset alone cancels a pending start and refreshes the copy
    $display("tb_ofe_ring: core reset alone");
    expected_copy = model_copy();
    write_register(8'h00, 16'h0001);
    write_register(8'h00, 16'h0001);
    idle(10);
    write_register(8'h00, 16'h0001);
    core_reset(45);
    expect_start = 1'b0;
    expected_copy = model_copy();
    start_loads = loads;
    idle(30);
    if (loads != start_loads + 1) begin
      fail("no copy after the core reset");
    end
    settle_status(1'b0);
    for (int address = 0; address < 32; address++) begin
      check_register(8'(address));
    end

    // Ring reset alone: registers return to reset values, the frame runs on
    $display("tb_ofe_ring: ring reset alone");
    frame_cycles = 30000;
    expect_start = 1'b1;
    expected_copy = model_copy();
    write_register(8'h00, 16'h0001);
    idle(20);
    ring_reset(0);
    if (!core_busy) begin
      fail("frame stopped by the ring reset");
    end
    for (int address = 0; address < 32; address++) begin
      if (!(address inside {1, 16, 17, 18, 19})) begin
        check_register(8'(address));
      end
    end
    settle_status(1'b0);
    check_register(8'h01);
    check_register(8'h13);
    wait (core_idle);
    settle_status(1'b0);
    check_register(8'h01);

    // First access after the ring reset ends: byte 0 sampled on the third edge is executed
    $display("tb_ofe_ring: access right after the ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    check_output = 1'b0;
    #45000;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    model_reset();
    expected.delete();
    // the pin is seen on the next edge, the synchronized reset ends on the one after
    first_edge = edge_count + 2;
    bytes = '{{2'b00, NODE}, 8'h04, 8'hCD, 8'hAB};
    @(negedge ring_clk);
    while (edge_count < first_edge + 2) begin
      ring_in_valid = 1'b1;
      ring_in_data = 8'h55;
      @(negedge ring_clk);
    end
    check_output = 1'b1;
    for (int index = 0; index < 4; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      expected[edge_count + 4] = {1'b1, index == 0 ? bytes[0] | 8'h80 : bytes[index]};
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    model[4] = 16'hABCD;
    idle(6);
    check_register(8'h04);

    // Resets of either side at random moments during transfers
    $display("tb_ofe_ring: random resets during transfers");
    start_free = 1'b1;
    for (int round = 0; round < 40; round++) begin
      expect_start = 1'b1;
      expected_copy = model_copy();
      frame_cycles = 50 + $urandom_range(400);
      write_register(8'h00, 16'h0001);
      idle($urandom_range(12));
      case ($urandom_range(2))
        0: begin
          expect_start = 1'b0;
          expected_copy = model_copy();
          core_reset(40 + $urandom_range(30));
        end
        1: begin
          ring_reset($urandom_range(3));
          expect_start = 1'b0;
        end
        default: begin
          // the copy after the core reset may come before or after the ring reset
          other_allowed = 1'b1;
          for (int address = 0; address < 32; address++) begin
            model_saved[address] = model[address];
          end
          model_reset();
          other_copy = model_copy();
          for (int address = 0; address < 32; address++) begin
            model[address] = model_saved[address];
          end
          fork
            ring_reset($urandom_range(3));
            begin
              #($urandom_range(20000));
              core_reset(40 + $urandom_range(30));
            end
          join
          expect_start = 1'b0;
          expected_copy = model_copy();
        end
      endcase
      wait (core_idle);
      idle(40);
      other_allowed = 1'b0;
      idle(40);
      settle_status(1'b0);
      for (int address = 0; address < 20; address++) begin
        check_register(8'(address));
      end
    end

    // Status age: a changed count must read back within 24 ring cycles
    $display("tb_ofe_ring: status age");
    start_free = 1'b0;
    for (int round = 0; round < 20; round++) begin
      logic [15:0] written;
      written = 16'($urandom);
      stat_sat = written;
      idle(19);
      status_model[3] = written;
      check_register(8'h12);
    end

    // Core reset between the status acknowledge and the ring node's take
    $display("tb_ofe_ring: core reset while the ring node takes the status");
    status_reset_take();

    $display("tb_ofe_ring: %0d output bytes checked, %0d copies, %0d starts, %0d errors", checked_bytes, loads,
             starts, errors);
    if (errors == 0 && checked_bytes > 1000) begin
      $display("tb_ofe_ring: PASS");
    end else begin
      $display("tb_ofe_ring: FAIL");
    end
    $finish;
  end

endmodule
