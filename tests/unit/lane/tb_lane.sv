// Lane bench

module tb_lane #(
  parameter int LANES = 4
);

  logic clk;
  logic rst;

  logic         fill_valid;
  logic   [4:0] fill_slot;
  logic [159:0] fill_data;

  logic               pass_start;
  logic        [12:0] level_rows;
  logic         [6:0] strip_width;
  logic        [11:0] strip_x0;
  logic signed [12:0] dx;
  logic signed [12:0] dy;
  logic         [3:0] reach;
  logic         [4:0] rf_base;
  logic               pixel_valid;
  logic               pixel_iteration;
  logic         [6:0] pixel_x;

  logic signed [13:0] row_y [LANES];
  logic        [31:0] flow_in [LANES];
  logic        [31:0] tmpl_in [LANES];
  logic        [63:0] tens_in [LANES];
  logic        [31:0] old_flow_in [LANES];

  logic [LANES-1:0] [3:0] rf_row;
  logic [LANES-1:0] [4:0] rf_slot;
  logic [LANES-1:0][39:0] rf_quad;

  logic        upd_valid [LANES];
  logic        upd_iteration [LANES];
  logic  [5:0] upd_x [LANES];
  logic [31:0] upd_flow [LANES];
  logic        upd_sat [LANES];
  logic        reach_miss [LANES];

  ofe_warp_rf #(
    .LANES (LANES)
  ) u_rf (
    .clk        (clk),
    .scan_en    (1'b0),
    .fill_valid (fill_valid),
    .fill_slot  (fill_slot),
    .fill_data  (fill_data),
    .rd_row     (rf_row),
    .rd_slot    (rf_slot),
    .rd_quad    (rf_quad)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    ofe_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
      .pass_start      (pass_start),
      .row_y           (row_y[lane]),
      .level_rows      (level_rows),
      .strip_width     (strip_width),
      .strip_x0        (strip_x0),
      .dx              (dx),
      .dy              (dy),
      .reach           (reach),
      .rf_base         (rf_base),
      .pixel_valid     (pixel_valid),
      .pixel_iteration (pixel_iteration),
      .pixel_x         (pixel_x),
      .flow_in         (flow_in[lane]),
      .rf_row          (rf_row[lane]),
      .rf_slot         (rf_slot[lane]),
      .rf_quad         (rf_quad[lane]),
      .tmpl_in         (tmpl_in[lane]),
      .tens_in         (tens_in[lane]),
      .old_flow_in     (old_flow_in[lane]),
      .upd_valid       (upd_valid[lane]),
      .upd_iteration   (upd_iteration[lane]),
      .upd_x           (upd_x[lane]),
      .upd_flow        (upd_flow[lane]),
      .upd_sat         (upd_sat[lane]),
      .reach_miss      (reach_miss[lane])
    );
  end

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = !clk;
    end
  end

  // Expected outputs of one cycle
  logic        expect_valid [LANES];
  logic        expect_iteration [LANES];
  logic  [5:0] expect_x [LANES];
  logic [31:0] expect_flow [LANES];
  logic        expect_sat [LANES];
  logic        expect_miss [LANES];

  string  case_file;
  int     file;
  int     cycles;
  int     fields;
  int     errors;
  int     updates;
  int     misses;
  int     saturations;
  int     expected_updates;
  int     expected_misses;

  task automatic read_field(output logic [159:0] value);
    int count;
    count = $fscanf(file, "%h", value);
    if (count != 1) begin
      $fatal(1, "tb_lane: %s is cut short", case_file);
    end
  endtask

  task automatic read_cycle();
    logic [159:0] value;
    read_field(value); rst = value[0];
    read_field(value); fill_valid = value[0];
    read_field(value); fill_slot = value[4:0];
    read_field(value); fill_data = value;
    read_field(value); pixel_valid = value[0];
    read_field(value); pass_start = value[0];
    read_field(value); pixel_x = value[6:0];
    read_field(value); pixel_iteration = value[0];
    read_field(value); level_rows = value[12:0];
    read_field(value); strip_width = value[6:0];
    read_field(value); strip_x0 = value[11:0];
    read_field(value); dx = value[12:0];
    read_field(value); dy = value[12:0];
    read_field(value); reach = value[3:0];
    read_field(value); rf_base = value[4:0];
    for (int lane = 0; lane < LANES; lane++) begin
      read_field(value); row_y[lane] = value[13:0];
      read_field(value); flow_in[lane] = value[31:0];
      read_field(value); tmpl_in[lane] = value[31:0];
      read_field(value); tens_in[lane] = value[63:0];
      read_field(value); old_flow_in[lane] = value[31:0];
      read_field(value); expect_valid[lane] = value[0];
      read_field(value); expect_iteration[lane] = value[0];
      read_field(value); expect_x[lane] = value[5:0];
      read_field(value); expect_flow[lane] = value[31:0];
      read_field(value); expect_sat[lane] = value[0];
      read_field(value); expect_miss[lane] = value[0];
    end
  endtask

  // Outputs registered at the edge that starts the cycle
  task automatic check_cycle(input int cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      if (reach_miss[lane] !== expect_miss[lane]) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_lane: cycle %0d lane %0d: reach_miss %0b, expected %0b", cycle, lane, reach_miss[lane], expect_miss[lane]);
        end
      end
      misses += int'(reach_miss[lane] === 1'b1);
      if (upd_valid[lane] !== expect_valid[lane]) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_lane: cycle %0d lane %0d: upd_valid %0b, expected %0b (x %0d)", cycle, lane, upd_valid[lane], expect_valid[lane], expect_x[lane]);
        end
      end else if (expect_valid[lane]) begin
        updates++;
        saturations += int'(expect_sat[lane]);
        if (upd_x[lane] !== expect_x[lane] || upd_flow[lane] !== expect_flow[lane] || upd_sat[lane] !== expect_sat[lane] || (LANES < 4 && upd_iteration[lane] !== expect_iteration[lane])) begin
          errors++;
          if (errors <= 10) begin
            $display("tb_lane: cycle %0d lane %0d: x %0d flow %08h sat %0b iteration %0b, expected x %0d flow %08h sat %0b iteration %0b", cycle, lane, upd_x[lane], upd_flow[lane], upd_sat[lane], upd_iteration[lane], expect_x[lane], expect_flow[lane], expect_sat[lane], expect_iteration[lane]);
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "tb_lane: no +case=FILE");
    end
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "tb_lane: cannot open %s", case_file);
    end
    fields = $fscanf(file, "%d %d %d", cycles, expected_updates, expected_misses);
    if (fields != 3) begin
      $fatal(1, "tb_lane: %s has no header", case_file);
    end
    $display("tb_lane: %s, %0d lanes, %0d cycles", case_file, LANES, cycles);

    errors = 0;
    updates = 0;
    misses = 0;
    saturations = 0;
    rst = 1'b1;
    pixel_valid = 1'b0;
    fill_valid = 1'b0;

    // Drive each cycle's inputs at the falling edge and check its outputs there.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      read_cycle();
      if (cycle > 0) begin
        check_cycle(cycle);
      end
      if (cycle % 2000 == 1999) begin
        $display("tb_lane: cycle %0d, %0d updates checked, %0d errors", cycle + 1, updates, errors);
      end
    end
    $fclose(file);

    $display("tb_lane: %0d updates checked (%0d saturated), %0d reach misses, %0d errors", updates, saturations, misses, errors);
    if (updates != expected_updates || misses != expected_misses) begin
      $fatal(1, "tb_lane: counted %0d updates and %0d misses, the case lists %0d and %0d", updates, misses, expected_updates, expected_misses);
    end
    if (updates == 0) begin
      $fatal(1, "tb_lane: no update was checked");
    end
    if (errors != 0) begin
      $fatal(1, "tb_lane: %0d errors", errors);
    end
    $display("tb_lane: pass");
    $finish;
  end

endmodule
