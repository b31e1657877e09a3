// Strip loader

module ofe_loader (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                strip_start,
  input  logic                strip_level3,
  input  logic          [6:0] strip_width,
  input  logic         [12:0] level_rows,
  input  logic          [3:0] reach,
  input  logic signed   [7:0] origin_x,
  input  logic signed   [7:0] origin_y,
  output logic                strip_loaded,

  // Pixel-in
  input  logic        [127:0] pix_in_data,
  input  logic                pix_in_valid,
  output logic                pix_in_ready,

  // Band SRAM writes
  input  logic         [12:0] passes_filled,
  output logic          [7:0] band_write_valid,
  output logic     [7:0][7:0] band_write_addr,
  output logic    [7:0][29:0] band_write_data,
  input  logic          [7:0] band_write_ready,
  output logic         [12:0] band_pairs_done,

  // Template beats to the tensor unit
  output logic        [119:0] tbeat_data,
  output logic                tbeat_valid,
  input  logic                tbeat_ready,

  // Initial flow: seed words at level 3, coarser-flow-in at levels 2 to 0
  input  logic                seed_word_valid,
  input  logic         [11:0] seed_word_row,
  input  logic          [2:0] seed_word_index,
  input  logic        [255:0] seed_word_data,
  output logic                seed_word_ready,
  input  logic         [63:0] cflow_in_data,
  input  logic                cflow_in_valid,
  output logic                cflow_in_ready,

  // Flow SRAM writes
  output logic                load_valid,
  output logic         [12:0] load_row,
  output logic          [2:0] load_word,
  output logic        [255:0] load_data,
  input  logic                load_ready,
  input  logic         [12:0] rows_drained,
  output logic         [12:0] flow_rows_loaded,

  // Window offsets, one per loaded row
  output logic                offset_valid,
  output logic signed   [5:0] offset_dxc,
  output logic signed   [4:0] offset_dyc,
  output logic                offset_clamped,
  input  logic                offset_pop
);

  // Buffer pixel-in behind a registered ready
  logic [1:0][119:0] pix_entry;
  logic        [1:0] pix_count;
  logic              pix_put_index;
  logic              pix_get_index;
  logic              pix_take;
  logic              pix_put;
  logic              pix_open;
  logic      [119:0] pix_head;

  assign pix_put = pix_in_valid && pix_in_ready;
  assign pix_head = pix_entry[pix_get_index];

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      pix_count <= '0;
      pix_put_index <= 1'b0;
      pix_get_index <= 1'b0;
      pix_in_ready <= 1'b0;
    end else begin
      pix_count <= pix_count + 2'(pix_put) - 2'(pix_take);
      if (pix_put) begin
        pix_put_index <= !pix_put_index;
      end
      if (pix_take) begin
        pix_get_index <= !pix_get_index;
      end
      pix_in_ready <= pix_open && (pix_count + 2'(pix_in_ready) - 2'(pix_take)) <= 2'd1;
    end
  end

  // Entries are written through their own clock gates; bits 127:120 of a beat are not kept
  for (genvar entry = 0; entry < 2; entry++) begin : pix_entries
    logic entry_clock;

    ofe_clock_gate u_gate (.clk(clk), .enable(pix_put && pix_put_index == entry[0]), .scan_en(scan_en),
                           .gclk(entry_clock));

    logic [119:0] held;

    always_ff @(posedge entry_clock) begin
      held <= pix_in_data[119:0];
    end

    assign pix_entry[entry] = held;
  end

  // Track pairs of 11 band and 6 template beats
  logic [12:0] pairs_total;
  logic [12:0] pairs_taken;
  logic [12:0] pairs_offered;
  logic  [4:0] beat_index;
  logic  [4:0] offer_index;
  logic        band_beat;
  logic        band_ready;
  logic        all_taken;
  logic        unused_pixels;

  always_ff @(posedge clk) begin
    pairs_total <= level_rows + 13'd47;
  end
  assign band_beat = beat_index < 5'd11;
  assign pix_take = pix_count != '0 && (band_beat ? band_ready : tbeat_ready);
  assign tbeat_valid = pix_count != '0 && !band_beat;
  assign tbeat_data = pix_head;
  assign unused_pixels = ^pix_in_data[127:120];
  assign all_taken = pairs_taken == pairs_total;

  // Offer ready from the strip start until the strip's last beat is in the buffer
  logic strip_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_active <= 1'b0;
    end else if (strip_start) begin
      strip_active <= 1'b1;
    end else if (strip_loaded) begin
      strip_active <= 1'b0;
    end
  end

  // Ready counts a beat as taken whenever it was offered, so that it does not wait for the port's valid
  assign pix_open = strip_active && pairs_offered + 13'(pix_in_ready && offer_index == 5'd16) != pairs_total;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      pairs_taken <= '0;
      beat_index <= '0;
      pairs_offered <= '0;
      offer_index <= '0;
    end else begin
      if (pix_take) begin
        if (beat_index == 5'd16) begin
          beat_index <= '0;
          pairs_taken <= pairs_taken + 13'd1;
        end else begin
          beat_index <= beat_index + 5'd1;
        end
      end
      if (pix_put) begin
        if (offer_index == 5'd16) begin
          offer_index <= '0;
          pairs_offered <= pairs_offered + 13'd1;
        end else begin
          offer_index <= offer_index + 5'd1;
        end
      end
    end
  end

  ofe_loader_band u_band (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .strip_start      (strip_start),
    .passes_filled    (passes_filled),
    .beat_valid       (pix_count != '0 && band_beat),
    .beat_data        (pix_head),
    .beat_first       (beat_index == 5'd0),
    .beat_ready       (band_ready),
    .band_write_valid (band_write_valid),
    .band_write_addr  (band_write_addr),
    .band_write_data  (band_write_data),
    .band_write_ready (band_write_ready),
    .pairs_done       (band_pairs_done)
  );

  // Buffer coarser-flow-in behind a registered ready
  logic [1:0][63:0] cflow_entry;
  logic       [1:0] cflow_count;
  logic             cflow_put_index;
  logic             cflow_get_index;
  logic             cflow_put;
  logic             cflow_take;
  logic      [63:0] cflow_head;
  logic      [16:0] cflow_beats;
  logic             cflow_counted;
  logic      [16:0] cflow_total;
  logic             cflow_open;

  assign cflow_put = cflow_in_valid && cflow_in_ready;
  assign cflow_head = cflow_entry[cflow_get_index];

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      cflow_count <= '0;
      cflow_put_index <= 1'b0;
      cflow_get_index <= 1'b0;
      cflow_in_ready <= 1'b0;
      cflow_beats <= '0;
      cflow_counted <= 1'b0;
    end else begin
      cflow_count <= cflow_count + 2'(cflow_put) - 2'(cflow_take);
      cflow_counted <= cflow_put;
      cflow_beats <= cflow_beats + 17'(cflow_counted);
      if (cflow_put) begin
        cflow_put_index <= !cflow_put_index;
      end
      if (cflow_take) begin
        cflow_get_index <= !cflow_get_index;
      end
      cflow_in_ready <= cflow_open && (cflow_count + 2'(cflow_in_ready) - 2'(cflow_take)) <= 2'd1;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : cflow_entries
    logic entry_clock;

    ofe_clock_gate u_gate (.clk(clk), .enable(cflow_put && cflow_put_index == entry[0]), .scan_en(scan_en),
                           .gclk(entry_clock));

    logic [63:0] held;

    always_ff @(posedge entry_clock) begin
      held <= cflow_in_data;
    end

    assign cflow_entry[entry] = held;
  end

  // Beats are counted a cycle after they arrive, so that the port's valid reaches only one flip-flop.
  // The beat in flight and one more at the present ready count as taken.
  always_ff @(posedge clk) begin
    cflow_total <= {level_rows, 4'd0};
  end

  assign cflow_open = strip_active && !strip_level3
                      && cflow_beats + 17'(cflow_counted) + 17'(cflow_in_ready) < cflow_total;

  // Double the coarser flow: beat b holds coarse columns 2b and 2b + 1, pixels 4b to 4b + 3
  function automatic logic [15:0] double16(input logic [15:0] value);
    logic signed [16:0] twice;
    twice = 17'(signed'(value)) * 17'sd2;
    if (twice > 17'sd32767) begin
      return 16'h7FFF;
    end else if (twice < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return 16'(twice);
    end
  endfunction

  function automatic logic [127:0] upsample(input logic [63:0] beat);
    logic [31:0] even;
    logic [31:0] odd;
    even = {double16(beat[31:16]), double16(beat[15:0])};
    odd = {double16(beat[63:48]), double16(beat[47:32])};
    return {odd, odd, even, even};
  endfunction

  // Assemble flow words for the flow SRAMs
  logic         slot_full;
  logic         slot_half;
  logic [12:0]  slot_row;
  logic  [2:0]  slot_word;
  logic [255:0] slot_data;
  logic [12:0]  cflow_row;
  logic  [3:0]  cflow_take_beat;
  logic         row_open;

  assign row_open = slot_row < rows_drained + 13'd16;
  assign cflow_take = cflow_count != '0 && !slot_full;
  assign seed_word_ready = strip_level3 && !slot_full;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      slot_full <= 1'b0;
      slot_half <= 1'b0;
      cflow_row <= '0;
      cflow_take_beat <= '0;
    end else begin
      if (load_valid && load_ready) begin
        slot_full <= 1'b0;
      end
      if (seed_word_valid && seed_word_ready) begin
        slot_full <= 1'b1;
      end
      if (cflow_take) begin
        cflow_take_beat <= cflow_take_beat + 4'd1;
        if (cflow_take_beat == 4'd15) begin
          cflow_row <= cflow_row + 13'd1;
        end
        slot_half <= !slot_half;
        if (slot_half) begin
          slot_full <= 1'b1;
        end
      end
    end
  end

  logic seed_take;

  assign seed_take = seed_word_valid && seed_word_ready;

  always_ff @(posedge clk) begin
    if (seed_take) begin
      slot_row <= 13'(seed_word_row);
      slot_word <= seed_word_index;
    end
    if (cflow_take) begin
      slot_row <= cflow_row;
      slot_word <= 3'(cflow_take_beat >> 1);
    end
  end

  // Each half of the word is written through its own clock gate
  for (genvar half = 0; half < 2; half++) begin : slot_halves
    logic half_clock;

    ofe_clock_gate u_gate (.clk(clk), .enable(seed_take || (cflow_take && slot_half == half[0])), .scan_en(scan_en),
                           .gclk(half_clock));

    logic [127:0] held;

    always_ff @(posedge half_clock) begin
      held <= strip_level3 ? seed_word_data[128 * half +: 128] : upsample(cflow_head);
    end

    assign slot_data[128 * half +: 128] = held;
  end

  assign load_valid = slot_full && row_open;
  assign load_row = slot_row;
  assign load_word = slot_word;
  assign load_data = slot_data;

  // Count rows loaded
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      flow_rows_loaded <= '0;
    end else if (load_valid && load_ready && load_word == 3'd7) begin
      flow_rows_loaded <= load_row + 13'd1;
    end
  end

  // Derive the row's window offset from its pixel at column ws / 2
  logic        [5:0] centre;
  logic              capture;
  logic       [31:0] centre_flow;
  logic signed [11:0] dx_rounded;
  logic signed [11:0] dy_rounded;
  logic              offset_push;

  // rnd(v, 5) with ties away from zero is (v + 16) >> 5 for v >= 0 and (v + 15) >> 5 below zero
  function automatic logic signed [11:0] round32(input logic [15:0] value);
    logic signed [16:0] biased;
    biased = 17'($signed(value)) + 17'sd16 - 17'(value[15]);
    return 12'(biased >>> 5);
  endfunction

  assign centre = 6'(strip_width >> 1);
  assign capture = load_valid && load_ready && load_word == centre[5:3];

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      offset_push <= 1'b0;
    end else begin
      offset_push <= capture;
    end
  end

  // Take the centre pixel while its word waits in the slot, so that the macro's grant does not reach it
  logic centre_waiting;
  logic centre_clock;

  assign centre_waiting = slot_full && slot_word == centre[5:3];

  ofe_clock_gate u_centre_gate (.clk(clk), .enable(centre_waiting), .scan_en(scan_en), .gclk(centre_clock));

  always_ff @(posedge centre_clock) begin
    centre_flow <= slot_data[32 * centre[2:0] +: 32];
  end

  // Round, take the origin off and clamp, one step per cycle
  logic offset_round;
  logic signed [11:0] dx_whole;
  logic signed [11:0] dy_whole;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      offset_round <= 1'b0;
    end else begin
      offset_round <= offset_push;
    end
    dx_whole <= round32(centre_flow[15:0]);
    dy_whole <= round32(centre_flow[31:16]);
  end

  logic offset_clamp;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      offset_clamp <= 1'b0;
    end else begin
      offset_clamp <= offset_round;
    end
    dx_rounded <= dx_whole - 12'(origin_x);
    dy_rounded <= dy_whole - 12'(origin_y);
  end

  logic signed [11:0] dx_low;
  logic signed [11:0] dx_high;
  logic signed  [5:0] push_dxc;
  logic signed  [4:0] push_dyc;
  logic               push_clamped;

  assign dx_low = 12'(reach) - 12'sd32;
  assign dx_high = 12'sd31 - 12'(reach);

  always_comb begin
    push_clamped = 1'b0;
    if (dx_rounded < dx_low) begin
      push_dxc = 6'(dx_low);
      push_clamped = 1'b1;
    end else if (dx_rounded > dx_high) begin
      push_dxc = 6'(dx_high);
      push_clamped = 1'b1;
    end else begin
      push_dxc = 6'(dx_rounded);
    end
    if (dy_rounded < -12'sd10) begin
      push_dyc = -5'sd10;
      push_clamped = 1'b1;
    end else if (dy_rounded > 12'sd11) begin
      push_dyc = 5'sd11;
      push_clamped = 1'b1;
    end else begin
      push_dyc = 5'(dy_rounded);
    end
  end

  // Queue offsets for every row the flow SRAMs can hold
  logic [15:0][11:0] offset_entry;
  logic        [3:0] offset_put_index;
  logic        [3:0] offset_get_index;
  logic        [4:0] offset_count;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      offset_put_index <= '0;
      offset_get_index <= '0;
      offset_count <= '0;
    end else begin
      if (offset_clamp) begin
        offset_put_index <= offset_put_index + 4'd1;
      end
      if (offset_pop) begin
        offset_get_index <= offset_get_index + 4'd1;
      end
      offset_count <= offset_count + 5'(offset_clamp) - 5'(offset_pop);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : offset_entries
    logic entry_clock;

    ofe_clock_gate u_gate (.clk(clk), .enable(offset_clamp && offset_put_index == 4'(entry)), .scan_en(scan_en),
                           .gclk(entry_clock));

    logic [11:0] held;

    always_ff @(posedge entry_clock) begin
      held <= {push_clamped, push_dyc, push_dxc};
    end

    assign offset_entry[entry] = held;
  end

  assign offset_valid = offset_count != '0;
  assign offset_dxc = offset_entry[offset_get_index][5:0];
  assign offset_dyc = offset_entry[offset_get_index][10:6];
  assign offset_clamped = offset_entry[offset_get_index][11];

  // Report the strip's input complete
  assign strip_loaded = all_taken && flow_rows_loaded == level_rows && band_pairs_done == pairs_total;

endmodule
