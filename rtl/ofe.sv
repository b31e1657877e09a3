// Bagamoyo-OFE optical-flow engine

module ofe #(
  parameter int LANES = 2
) (
  // South edge
  input  logic [127:0] pix_in_data,
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic  [63:0] cflow_in_data,
  input  logic         cflow_in_valid,
  output logic         cflow_in_ready,
  input  logic  [63:0] homog_in_data,
  input  logic         homog_in_valid,
  output logic         homog_in_ready,
  output logic  [63:0] flow_out_data,
  output logic         flow_out_valid,
  input  logic         flow_out_ready,

  // West edge
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic   [7:0] ring_in_data,
  input  logic         ring_in_valid,
  output logic   [7:0] ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic  [15:0] scan_in,
  output logic  [15:0] scan_out
);

  localparam int COMMIT_LEAD = 16;

  // Scan chains are stitched after placement
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // Core reset through the synchronizer, so that control flip-flops reset from the third edge
  logic core_rst_n_sync;
  logic rst;

  ofe_sync #(.WIDTH(1)) u_core_reset (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign rst = !core_rst_n_sync;

  // Ring node and register copy
  logic        cfg_load;
  logic        cfg_start;
  logic [15:0] cfg_width;
  logic [15:0] cfg_height;
  logic [15:0] cfg_lambda;
  logic  [3:0] cfg_reach;
  logic [63:0] cfg_origin;
  logic        core_idle;
  logic        core_busy;
  logic [15:0] stat_reach;
  logic [15:0] stat_offset;
  logic [15:0] stat_sat;
  logic [15:0] stat_frames;

  ofe_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .lanes          (4'(LANES)),
    .core_clk       (core_clk),
    .core_rst       (rst),
    .cfg_load       (cfg_load),
    .cfg_start      (cfg_start),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_lambda     (cfg_lambda),
    .cfg_reach      (cfg_reach),
    .cfg_origin     (cfg_origin),
    .core_idle      (core_idle),
    .core_busy      (core_busy),
    .stat_reach     (stat_reach),
    .stat_offset    (stat_offset),
    .stat_sat       (stat_sat),
    .stat_frames    (stat_frames)
  );

  // Sequencer
  logic        strip_start;
  logic        unit_start;
  logic        seed_start;
  logic [12:0] stream_rows;
  logic        strip_level3;
  logic [11:0] strip_x0;
  logic  [6:0] strip_width;
  logic [12:0] level_rows;
  logic [12:0] unit_rows;
  logic [15:0] lambda;
  logic  [3:0] reach;
  logic signed [7:0] origin_x;
  logic signed [7:0] origin_y;
  logic [12:0] band_pairs_done;
  logic [12:0] tmpl_rows_done;
  logic [12:0] tens_rows_done;
  logic [12:0] flow_rows_loaded;
  logic        offset_valid;
  logic signed [5:0] offset_dxc;
  logic signed [4:0] offset_dyc;
  logic        offset_clamped;
  logic        offset_pop;
  logic        strip_finished;
  logic        strip_done;
  logic        pass_commit;
  logic        pass_mini;
  logic [12:0] pass_row;
  logic  [6:0] pass_band_start;
  logic  [5:0] pass_band_slot;
  logic  [4:0] pass_rf_base;

  logic [LANES-1:0]        lane_pass_start;
  logic [LANES-1:0]        lane_pixel_valid;
  logic [LANES-1:0]  [6:0] lane_pixel_x;
  logic [LANES-1:0]        lane_pixel_iteration;
  logic [LANES-1:0] [13:0] lane_row_y;
  logic [LANES-1:0] [12:0] lane_level_rows;
  logic [LANES-1:0]  [6:0] lane_strip_width;
  logic [LANES-1:0] [11:0] lane_strip_x0;
  logic [LANES-1:0] [12:0] lane_dx;
  logic [LANES-1:0] [12:0] lane_dy;
  logic [LANES-1:0]  [3:0] lane_reach;
  logic [LANES-1:0]  [4:0] lane_rf_base;
  logic [LANES-1:0]        lane_enable;
  logic [LANES-1:0]        lane_reach_miss;
  logic [LANES-1:0]        lane_upd_valid;
  logic [LANES-1:0]        lane_upd_sat;
  logic [LANES-1:0]  [5:0] lane_upd_x;
  logic [LANES-1:0] [31:0] lane_upd_flow;
  logic [LANES-1:0]        lane_upd_iteration;
  logic [LANES-1:0] [31:0] lane_flow;
  logic [LANES-1:0] [31:0] lane_old_flow;
  logic [LANES-1:0] [31:0] lane_tmpl;
  logic [LANES-1:0] [63:0] lane_tens;
  logic [LANES-1:0]  [3:0] lane_rf_row;
  logic [LANES-1:0]  [4:0] lane_rf_slot;
  logic [LANES-1:0] [39:0] lane_rf_quad;

  ofe_sequencer #(.LANES(LANES), .COMMIT_LEAD(COMMIT_LEAD)) u_sequencer (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg_load         (cfg_load),
    .cfg_start        (cfg_start),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda),
    .cfg_reach        (cfg_reach),
    .cfg_origin       (cfg_origin),
    .core_idle        (core_idle),
    .core_busy        (core_busy),
    .stat_reach       (stat_reach),
    .stat_offset      (stat_offset),
    .stat_sat         (stat_sat),
    .stat_frames      (stat_frames),
    .strip_start      (strip_start),
    .unit_start       (unit_start),
    .seed_start       (seed_start),
    .stream_rows      (stream_rows),
    .strip_level3     (strip_level3),
    .strip_x0         (strip_x0),
    .strip_width      (strip_width),
    .level_rows       (level_rows),
    .unit_rows        (unit_rows),
    .lambda           (lambda),
    .reach            (reach),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .band_pairs_done  (band_pairs_done),
    .tmpl_rows_done   (tmpl_rows_done),
    .tens_rows_done   (tens_rows_done),
    .flow_rows_loaded (flow_rows_loaded),
    .offset_valid     (offset_valid),
    .offset_dxc       (offset_dxc),
    .offset_dyc       (offset_dyc),
    .offset_clamped   (offset_clamped),
    .offset_pop       (offset_pop),
    .strip_finished   (strip_finished),
    .strip_done       (strip_done),
    .pass_commit      (pass_commit),
    .pass_mini        (pass_mini),
    .pass_row         (pass_row),
    .pass_band_start  (pass_band_start),
    .pass_band_slot   (pass_band_slot),
    .pass_rf_base     (pass_rf_base),
    .lane_pass_start  (lane_pass_start),
    .lane_pixel_valid (lane_pixel_valid),
    .lane_pixel_x     (lane_pixel_x),
    .lane_pixel_iteration (lane_pixel_iteration),
    .lane_row_y       (lane_row_y),
    .lane_level_rows  (lane_level_rows),
    .lane_strip_width (lane_strip_width),
    .lane_strip_x0    (lane_strip_x0),
    .lane_dx          (lane_dx),
    .lane_dy          (lane_dy),
    .lane_reach       (lane_reach),
    .lane_rf_base     (lane_rf_base),
    .lane_enable      (lane_enable),
    .lane_reach_miss  (lane_reach_miss),
    .lane_upd_sat     (lane_upd_sat)
  );

  // Unit clock gates, open while the unit has work and during reset
  logic loader_clk;
  logic seed_clk;
  logic tensor_clk;
  logic rf_clk;
  logic writer_clk;
  logic unit_enable;
  logic writer_enable;

  logic unit_open;
  logic writer_open;

  always_ff @(posedge core_clk) begin
    unit_enable <= rst || core_busy;
    writer_enable <= rst || core_busy || flow_out_valid;
  end

  // Open the gates from the first edge of the synchronized reset, because the enable flip-flops have no
  // reset and can start closed.
  assign unit_open = unit_enable || rst;
  assign writer_open = writer_enable || rst;

  ofe_clock_gate u_loader_gate (.clk(core_clk), .enable(unit_open), .scan_en(scan_en), .gclk(loader_clk));
  ofe_clock_gate u_seed_gate (.clk(core_clk), .enable(unit_open), .scan_en(scan_en), .gclk(seed_clk));
  ofe_clock_gate u_tensor_gate (.clk(core_clk), .enable(unit_open), .scan_en(scan_en), .gclk(tensor_clk));
  ofe_clock_gate u_rf_gate (.clk(core_clk), .enable(unit_open), .scan_en(scan_en), .gclk(rf_clk));
  ofe_clock_gate u_writer_gate (.clk(core_clk), .enable(writer_open), .scan_en(scan_en), .gclk(writer_clk));

  // Strip loader
  logic [12:0]       passes_filled;
  logic  [7:0]       band_write_valid;
  logic  [7:0] [7:0] band_write_addr;
  logic  [7:0][29:0] band_write_data;
  logic  [7:0]       band_write_ready;
  logic [119:0]      tbeat_data;
  logic              tbeat_valid;
  logic              tbeat_ready;
  logic              seed_word_valid;
  logic [11:0]       seed_word_row;
  logic  [2:0]       seed_word_index;
  logic [255:0]      seed_word_data;
  logic              seed_word_ready;
  logic              load_valid;
  logic [12:0]       load_row;
  logic  [2:0]       load_word;
  logic [255:0]      load_data;
  logic              load_ready;
  logic [12:0]       rows_drained;
  logic              strip_loaded;
  logic              pix_ready;
  logic              cflow_ready;
  logic              homog_ready;

  ofe_loader u_loader (
    .clk              (loader_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .strip_start      (unit_start),
    .strip_level3     (strip_level3),
    .strip_width      (strip_width),
    .level_rows       (stream_rows),
    .reach            (reach),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .strip_loaded     (strip_loaded),
    .pix_in_data      (pix_in_data),
    .pix_in_valid     (pix_in_valid),
    .pix_in_ready     (pix_ready),
    .passes_filled    (passes_filled),
    .band_write_valid (band_write_valid),
    .band_write_addr  (band_write_addr),
    .band_write_data  (band_write_data),
    .band_write_ready (band_write_ready),
    .band_pairs_done  (band_pairs_done),
    .tbeat_data       (tbeat_data),
    .tbeat_valid      (tbeat_valid),
    .tbeat_ready      (tbeat_ready),
    .seed_word_valid  (seed_word_valid),
    .seed_word_row    (seed_word_row),
    .seed_word_index  (seed_word_index),
    .seed_word_data   (seed_word_data),
    .seed_word_ready  (seed_word_ready),
    .cflow_in_data    (cflow_in_data),
    .cflow_in_valid   (cflow_in_valid),
    .cflow_in_ready   (cflow_ready),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_word        (load_word),
    .load_data        (load_data),
    .load_ready       (load_ready),
    .rows_drained     (rows_drained),
    .flow_rows_loaded (flow_rows_loaded),
    .offset_valid     (offset_valid),
    .offset_dxc       (offset_dxc),
    .offset_dyc       (offset_dyc),
    .offset_clamped   (offset_clamped),
    .offset_pop       (offset_pop)
  );

  assign pix_in_ready = pix_ready;
  assign cflow_in_ready = cflow_ready;
  assign homog_in_ready = homog_ready;

  // Seed unit
  logic seed_busy;

  ofe_seed u_seed (
    .clk          (seed_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .strip_start  (seed_start),
    .strip_x0     (10'(strip_x0)),
    .strip_width  (strip_width),
    .strip_rows   (12'(unit_rows)),
    .homog_data   (homog_in_data),
    .homog_valid  (homog_in_valid),
    .homog_ready  (homog_ready),
    .word_valid   (seed_word_valid),
    .word_ready   (seed_word_ready),
    .word_row     (seed_word_row),
    .word_index   (seed_word_index),
    .word_data    (seed_word_data),
    .busy         (seed_busy)
  );

  // Tensor unit
  logic         tmpl_req;
  logic         tmpl_we;
  logic         tmpl_macro;
  logic   [5:0] tmpl_addr;
  logic [255:0] tmpl_wdata;
  logic         tmpl_gnt;
  logic [255:0] tmpl_rdata;
  logic         tens_req;
  logic   [1:0] tens_macro;
  logic   [5:0] tens_addr;
  logic [255:0] tens_wdata;
  logic         tens_gnt;
  logic  [12:0] tmpl_row_limit;
  logic  [12:0] tens_row_limit;
  logic         tensor_busy;

  ofe_tensor u_tensor (
    .clk            (tensor_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .strip_start    (unit_start),
    .strip_width    (strip_width),
    .level_rows     (12'(unit_rows)),
    .lambda         (lambda),
    .tbeat_data     (tbeat_data),
    .tbeat_valid    (tbeat_valid),
    .tbeat_ready    (tbeat_ready),
    .tmpl_req       (tmpl_req),
    .tmpl_we        (tmpl_we),
    .tmpl_macro     (tmpl_macro),
    .tmpl_addr      (tmpl_addr),
    .tmpl_wdata     (tmpl_wdata),
    .tmpl_gnt       (tmpl_gnt),
    .tmpl_rdata     (tmpl_rdata),
    .tens_req       (tens_req),
    .tens_macro     (tens_macro),
    .tens_addr      (tens_addr),
    .tens_wdata     (tens_wdata),
    .tens_gnt       (tens_gnt),
    .tmpl_row_limit (tmpl_row_limit),
    .tens_row_limit (tens_row_limit),
    .tmpl_rows_done (tmpl_rows_done),
    .tens_rows_done (tens_rows_done),
    .busy           (tensor_busy)
  );

  // Band SRAMs and the register-file fill
  logic [7:0]       band_sram_ce;
  logic [7:0]       band_sram_we;
  logic [7:0] [7:0] band_sram_addr;
  logic [7:0][31:0] band_sram_wdata;
  logic [7:0][31:0] band_sram_rdata;
  logic             fill_valid;
  logic [4:0]       fill_slot;
  logic [159:0]     fill_data;

  ofe_sequencer_fill #(.LANES(LANES), .COMMIT_LEAD(COMMIT_LEAD)) u_fill (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .strip_start      (strip_start),
    .strip_done       (strip_done),
    .reach            (reach),
    .pass_commit      (pass_commit),
    .pass_mini        (pass_mini),
    .pass_row         (pass_row),
    .pass_band_start  (pass_band_start),
    .pass_band_slot   (pass_band_slot),
    .pass_rf_base     (pass_rf_base),
    .passes_filled    (passes_filled),
    .band_write_valid (band_write_valid),
    .band_write_addr  (band_write_addr),
    .band_write_data  (band_write_data),
    .band_write_ready (band_write_ready),
    .band_sram_ce     (band_sram_ce),
    .band_sram_we     (band_sram_we),
    .band_sram_addr   (band_sram_addr),
    .band_sram_wdata  (band_sram_wdata),
    .band_sram_rdata  (band_sram_rdata),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data)
  );

  for (genvar macro = 0; macro < 8; macro++) begin : band
    ofe_sram_256x32 u_sram (
      .clk   (core_clk),
      .ce    (band_sram_ce[macro]),
      .we    (band_sram_we[macro]),
      .addr  (band_sram_addr[macro]),
      .wdata (band_sram_wdata[macro]),
      .rdata (band_sram_rdata[macro])
    );
  end

  // Template and tensor SRAMs
  logic [1:0]        tmpl_sram_ce;
  logic [1:0]        tmpl_sram_we;
  logic [1:0]  [5:0] tmpl_sram_addr;
  logic [1:0][255:0] tmpl_sram_wdata;
  logic [1:0][255:0] tmpl_sram_rdata;
  logic [3:0]        tens_sram_ce;
  logic [3:0]        tens_sram_we;
  logic [3:0]  [5:0] tens_sram_addr;
  logic [3:0][255:0] tens_sram_wdata;
  logic [3:0][255:0] tens_sram_rdata;

  ofe_sequencer_table #(.LANES(LANES), .COMMIT_LEAD(COMMIT_LEAD)) u_table (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .strip_start     (strip_start),
    .strip_done      (strip_done),
    .level_rows      (level_rows),
    .strip_width     (strip_width),
    .reach           (reach),
    .pass_commit     (pass_commit),
    .pass_row        (pass_row),
    .tmpl_req        (tmpl_req),
    .tmpl_we         (tmpl_we),
    .tmpl_macro      (tmpl_macro),
    .tmpl_addr       (tmpl_addr),
    .tmpl_wdata      (tmpl_wdata),
    .tmpl_gnt        (tmpl_gnt),
    .tmpl_rdata      (tmpl_rdata),
    .tens_req        (tens_req),
    .tens_macro      (tens_macro),
    .tens_addr       (tens_addr),
    .tens_wdata      (tens_wdata),
    .tens_gnt        (tens_gnt),
    .tmpl_row_limit  (tmpl_row_limit),
    .tens_row_limit  (tens_row_limit),
    .tmpl_sram_ce    (tmpl_sram_ce),
    .tmpl_sram_we    (tmpl_sram_we),
    .tmpl_sram_addr  (tmpl_sram_addr),
    .tmpl_sram_wdata (tmpl_sram_wdata),
    .tmpl_sram_rdata (tmpl_sram_rdata),
    .tens_sram_ce    (tens_sram_ce),
    .tens_sram_we    (tens_sram_we),
    .tens_sram_addr  (tens_sram_addr),
    .tens_sram_wdata (tens_sram_wdata),
    .tens_sram_rdata (tens_sram_rdata),
    .lane_tmpl       (lane_tmpl),
    .lane_tens       (lane_tens)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : template
    ofe_sram_64x256 u_sram (
      .clk   (core_clk),
      .ce    (tmpl_sram_ce[macro]),
      .we    (tmpl_sram_we[macro]),
      .addr  (tmpl_sram_addr[macro]),
      .wdata (tmpl_sram_wdata[macro]),
      .rdata (tmpl_sram_rdata[macro])
    );
  end

  for (genvar macro = 0; macro < 4; macro++) begin : tensor
    ofe_sram_64x256 u_sram (
      .clk   (core_clk),
      .ce    (tens_sram_ce[macro]),
      .we    (tens_sram_we[macro]),
      .addr  (tens_sram_addr[macro]),
      .wdata (tens_sram_wdata[macro]),
      .rdata (tens_sram_rdata[macro])
    );
  end

  // Flow SRAMs
  logic         drain_valid;
  logic  [12:0] drain_row;
  logic   [2:0] drain_word;
  logic         drain_ready;
  logic         drain_data_valid;
  logic [255:0] drain_data;
  logic  [12:0] rows_final;
  logic [1:0]        flow_sram_ce;
  logic [1:0]        flow_sram_we;
  logic [1:0]  [5:0] flow_sram_addr;
  logic [1:0][255:0] flow_sram_wdata;
  logic [1:0][255:0] flow_sram_rdata;

  ofe_sequencer_flow #(.LANES(LANES), .COMMIT_LEAD(COMMIT_LEAD)) u_flow (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .strip_start      (strip_start),
    .strip_done       (strip_done),
    .level_rows       (level_rows),
    .strip_width      (strip_width),
    .reach            (reach),
    .pass_commit      (pass_commit),
    .pass_mini        (pass_mini),
    .pass_row         (pass_row),
    .lane_flow        (lane_flow),
    .lane_old_flow    (lane_old_flow),
    .lane_upd_flow    (lane_upd_flow),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_word        (load_word),
    .load_data        (load_data),
    .load_ready       (load_ready),
    .drain_valid      (drain_valid),
    .drain_row        (drain_row),
    .drain_word       (drain_word),
    .drain_ready      (drain_ready),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .rows_final       (rows_final),
    .flow_sram_ce     (flow_sram_ce),
    .flow_sram_we     (flow_sram_we),
    .flow_sram_addr   (flow_sram_addr),
    .flow_sram_wdata  (flow_sram_wdata),
    .flow_sram_rdata  (flow_sram_rdata)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : flow
    ofe_sram_64x256 u_sram (
      .clk   (core_clk),
      .ce    (flow_sram_ce[macro]),
      .we    (flow_sram_we[macro]),
      .addr  (flow_sram_addr[macro]),
      .wdata (flow_sram_wdata[macro]),
      .rdata (flow_sram_rdata[macro])
    );
  end

  // Flow writer
  logic strip_drained;
  logic flow_valid;

  ofe_flow_writer u_flow_writer (
    .clk              (writer_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .strip_start      (strip_start),
    .strip_width      (strip_width),
    .level_rows       (stream_rows),
    .rows_final       (rows_final),
    .drain_valid      (drain_valid),
    .drain_row        (drain_row),
    .drain_word       (drain_word),
    .drain_ready      (drain_ready),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .rows_drained     (rows_drained),
    .strip_drained    (strip_drained),
    .flow_out_data    (flow_out_data),
    .flow_out_valid   (flow_valid),
    .flow_out_ready   (flow_out_ready)
  );

  assign flow_out_valid = flow_valid;

  assign strip_finished = strip_drained && strip_loaded && !seed_busy && !tensor_busy;

  // Warp register file and lanes
  ofe_warp_rf #(.LANES(LANES)) u_warp_rf (
    .clk        (rf_clk),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_slot  (fill_slot),
    .fill_data  (fill_data),
    .rd_row     (lane_rf_row),
    .rd_slot    (lane_rf_slot),
    .rd_quad    (lane_rf_quad)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic lane_clk;

    // Open the lane's gate during reset too, since its enable is reset only on the same edge.
    ofe_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (lane_enable[lane] || rst),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    ofe_lane #(.LANE(lane), .LANES(LANES)) u_lane (
      .clk             (lane_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .pass_start      (lane_pass_start[lane]),
      .row_y           (lane_row_y[lane]),
      .level_rows      (lane_level_rows[lane]),
      .strip_width     (lane_strip_width[lane]),
      .strip_x0        (lane_strip_x0[lane]),
      .dx              (lane_dx[lane]),
      .dy              (lane_dy[lane]),
      .reach           (lane_reach[lane]),
      .rf_base         (lane_rf_base[lane]),
      .pixel_valid     (lane_pixel_valid[lane]),
      .pixel_iteration (lane_pixel_iteration[lane]),
      .pixel_x         (lane_pixel_x[lane]),
      .flow_in         (lane_flow[lane]),
      .rf_row          (lane_rf_row[lane]),
      .rf_slot         (lane_rf_slot[lane]),
      .rf_quad         (lane_rf_quad[lane]),
      .tmpl_in         (lane_tmpl[lane]),
      .tens_in         (lane_tens[lane]),
      .old_flow_in     (lane_old_flow[lane]),
      .upd_valid       (lane_upd_valid[lane]),
      .upd_iteration   (lane_upd_iteration[lane]),
      .upd_x           (lane_upd_x[lane]),
      .upd_flow        (lane_upd_flow[lane]),
      .upd_sat         (lane_upd_sat[lane]),
      .reach_miss      (lane_reach_miss[lane])
    );
  end

  logic unused_lane;

  assign unused_lane = ^{lane_upd_x, lane_upd_iteration, lane_upd_valid, strip_x0[11:10], level_rows[12]};

endmodule
