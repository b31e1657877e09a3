// Register-file fill from the band SRAMs

module ofe_sequencer_fill #(
  parameter int LANES = 4,
  parameter int COMMIT_LEAD = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                strip_start,
  input  logic                strip_done,
  input  logic          [3:0] reach,
  input  logic                pass_commit,
  input  logic                pass_mini,
  input  logic         [12:0] pass_row,
  input  logic          [6:0] pass_band_start,
  input  logic          [5:0] pass_band_slot,
  input  logic          [4:0] pass_rf_base,
  output logic         [12:0] passes_filled,

  // Band writes from the loader, taken in the cycles the fill leaves free
  input  logic          [7:0] band_write_valid,
  input  logic     [7:0][7:0] band_write_addr,
  input  logic    [7:0][29:0] band_write_data,
  output logic          [7:0] band_write_ready,

  // Band macros
  output logic          [7:0] band_sram_ce,
  output logic          [7:0] band_sram_we,
  output logic     [7:0][7:0] band_sram_addr,
  output logic    [7:0][31:0] band_sram_wdata,
  input  logic    [7:0][31:0] band_sram_rdata,

  // Register file
  output logic                fill_valid,
  output logic          [4:0] fill_slot,
  output logic        [159:0] fill_data
);

  // Divide by 3 below 128
  function automatic logic [6:0] third(input logic [6:0] value);
    logic [12:0] scaled;
    scaled = 13'(value) * 13'd43;
    return 7'(scaled >> 7);
  endfunction

  logic [6:0] columns;

  assign columns = 7'd65 + 7'(2 * reach);

  // Pass records by row parity. Column n of a pass is filled in the cycle in which its count is n.
  logic       [1:0] record_valid;
  logic [1:0][12:0] record_row;
  logic [1:0] [8:0] record_column;
  logic [1:0] [5:0] record_word;
  logic [1:0] [1:0] record_phase;
  logic [1:0] [4:0] record_last_group;
  logic [1:0] [2:0] record_block;
  logic [1:0] [2:0] record_rotate;
  logic [1:0] [4:0] record_rf_base;
  logic       [6:0] commit_word;
  logic       [1:0] commit_phase;

  assign commit_word = third(pass_band_start);
  assign commit_phase = 2'(pass_band_start - 7'd3 * commit_word);

  // The four-slot pass that ends a strip with two lanes has no columns
  logic fill_commit;

  assign fill_commit = pass_commit && !pass_mini;

  always_ff @(posedge clk) begin
    if (rst || strip_start || strip_done) begin
      record_valid <= '0;
    end else if (fill_commit) begin
      record_valid[pass_row[0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (fill_commit && pass_row[0] == parity[0]) begin
        record_row[parity] <= pass_row;
        record_column[parity] <= 9'd1 - 9'(COMMIT_LEAD);
        record_word[parity] <= 6'(commit_word);
        record_phase[parity] <= commit_phase;
        record_block[parity] <= 3'(pass_band_slot >> 3);
        record_rotate[parity] <= pass_band_slot[2:0];
        record_rf_base[parity] <= pass_rf_base;
      end else if (record_column[parity] != 9'd255) begin
        record_column[parity] <= record_column[parity] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      record_last_group[parity] <= 5'(third(7'(record_phase[parity]) + columns - 7'd1));
    end
  end

  // Column n of a pass is filled at f0 + n with four lanes. With two lanes, which read a column over two
  // cycles per pixel, the fill slows to every other cycle from column 62 - 2r on, so that it never
  // overwrites a column that a lane still reads: column n at f0 + max(n, 2n + 2r - 61).
  localparam bit MERGED = LANES == 2;

  logic [6:0] bend;

  assign bend = 7'd62 - 7'(2 * reach);

  // Column stream, looked at four cycles ahead and carried to the fill cycle. The column is assembled
  // a cycle before its fill, into a register that drives the register file.
  typedef struct packed {
    logic       on;
    logic       parity;
    logic [6:0] index;
    logic [1:0] position;
    logic [4:0] group;
    logic       last;
  } column_t;

  column_t ahead;
  logic    ahead_gap;
  logic    gap_parity;

  always_comb begin
    ahead = '0;
    ahead_gap = 1'b0;
    gap_parity = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      logic signed [9:0] time_next;
      logic signed [9:0] index;
      logic              present;
      time_next = 10'($signed(record_column[parity])) + 10'sd5;
      index = time_next;
      present = 1'b1;
      if (MERGED && time_next >= 10'(bend)) begin
        index = 10'(bend) + ((time_next - 10'(bend)) >>> 1);
        present = time_next[0] != bend[0];
      end
      if (record_valid[parity] && present && index >= 0 && index < 10'(columns)) begin
        ahead.on = 1'b1;
        ahead.parity = parity[0];
        ahead.index = 7'(index);
      end
      if (record_valid[parity] && !present && index >= 0 && index < 10'(columns)) begin
        ahead_gap = 1'b1;
        gap_parity = parity[0];
      end
    end
    if (ahead.index == 7'd0) begin
      ahead.position = record_phase[ahead.parity];
      ahead.group = '0;
    end else if (last_position == 2'd2) begin
      ahead.position = 2'd0;
      ahead.group = last_group + 5'd1;
    end else begin
      ahead.position = last_position + 2'd1;
      ahead.group = last_group;
    end
    ahead.last = ahead.group == record_last_group[ahead.parity];
  end

  column_t    look;
  column_t    soon;
  logic [1:0] last_position;
  logic [4:0] last_group;

  // Position and group of the last column generated, for the next one
  always_ff @(posedge clk) begin
    if (ahead.on) begin
      last_position <= ahead.position;
      last_group <= ahead.group;
    end
  end

  column_t near;
  column_t next_column;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      look <= '0;
      soon <= '0;
      near <= '0;
      next_column <= '0;
    end else begin
      look <= ahead;
      soon <= look;
      near <= soon;
      next_column <= near;
    end
  end

  logic first_of_group;

  assign first_of_group = soon.on && (soon.position == 2'd0 || soon.index == 7'd0);

  // Band reads: every macro reads the words of one group at a time, half 0 (window rows 0 to 7) then
  // half 1, in two banks by group parity. A group may be read once the group before it is four cycles
  // from its first column, and must be read three cycles before its own.
  logic       [1:0] read_pending;
  logic             read_parity;
  logic       [4:0] read_group;
  logic             read_half;
  logic             read_bank;
  logic             read_now;
  logic             commit_seen;
  logic             commit_parity;

  // Reads of a pass start three cycles after its commit, once its fields and block bases are registered
  logic commit_early;
  logic parity_early;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      commit_early <= 1'b0;
      commit_seen <= 1'b0;
    end else begin
      commit_early <= fill_commit;
      commit_seen <= commit_early;
    end
    parity_early <= pass_row[0];
    commit_parity <= parity_early;
  end

  // The read of the next cycle is decided now, against the column four cycles after it
  logic       [1:0] next_pending;
  logic             next_parity;
  logic       [4:0] next_group;
  logic             next_half;
  logic             next_bank;
  logic             next_read;
  logic             next_open;

  logic read_last;

  always_comb begin
    logic last;
    last = read_last;
    next_parity = read_parity;
    next_group = read_group;
    next_half = read_half;
    next_bank = read_bank;
    next_pending = read_pending;
    if (read_now) begin
      next_half = !read_half;
      if (read_half) begin
        next_bank = !read_bank;
        next_group = last ? 5'd0 : read_group + 5'd1;
        next_parity = last ? !read_parity : read_parity;
        if (last) begin
          next_pending[read_parity] = 1'b0;
        end
      end
    end
    if (commit_seen) begin
      next_pending[commit_parity] = 1'b1;
    end
    if (ahead.on && ahead.parity == next_parity) begin
      next_open = next_group <= ahead.group + 5'd1;
    end else if (ahead.on) begin
      next_open = next_group == '0 && ahead.last;
    end else begin
      // A cycle between two slowed columns counts as the column before it. Opening the next pass here
      // would reload the bank of the group before the last while its columns are still to come.
      next_open = next_group == '0 && (!ahead_gap || last_group == record_last_group[gap_parity]);
    end
    next_read = next_pending[next_parity] && next_open;
  end

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      read_pending <= '0;
      read_parity <= 1'b0;
      read_group <= '0;
      read_half <= 1'b0;
      read_bank <= 1'b0;
      read_now <= 1'b0;
    end else begin
      read_pending <= next_pending;
      read_parity <= next_parity;
      read_group <= next_group;
      read_half <= next_half;
      read_bank <= next_bank;
      read_now <= next_read;
    end
    read_last <= next_group == record_last_group[next_parity];
  end

  // Macro m holds window rows w and w + 8 with w = (m - rotate) mod 8, in block (slot / 8 + half +
  // (m < rotate)) mod 5 of 43 words. The three block bases of each record are registered.
  logic [1:0][2:0][7:0] record_base;
  logic [7:0]     [7:0] read_addr;

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int step = 0; step < 3; step++) begin
        logic [2:0] block;
        block = record_block[parity] + 3'(step);
        if (block >= 3'd5) begin
          block = block - 3'd5;
        end
        record_base[parity][step] <= 8'(9'(block) * 9'd43 + 9'(record_word[parity]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      read_addr[macro] <= record_base[next_parity][2'(next_half) + 2'(macro < record_rotate[next_parity])]
                          + 8'(next_group);
    end
  end

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      band_write_ready[macro] = !read_now && band_write_valid[macro];
      band_sram_ce[macro] = read_now || band_write_valid[macro];
      band_sram_we[macro] = !read_now;
      band_sram_addr[macro] = read_now ? read_addr[macro] : band_write_addr[macro];
      band_sram_wdata[macro] = {2'b00, band_write_data[macro]};
    end
  end

  // Returning words load the bank of their group
  logic [1:0] return_valid;
  logic [1:0] return_half;
  logic [1:0] return_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    return_half <= {return_half[0], read_half};
    return_bank <= {return_bank[0], read_bank};
  end

  logic [1:0][1:0][7:0][29:0] bank_word;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    for (genvar half = 0; half < 2; half++) begin : halves
      logic load;
      logic word_clock;

      assign load = return_valid[1] && return_bank[1] == bank[0] && return_half[1] == half[0];

      ofe_clock_gate u_gate (.clk(clk), .enable(load), .scan_en(scan_en), .gclk(word_clock));

      logic [7:0][29:0] held;

      always_ff @(posedge word_clock) begin
        for (int macro = 0; macro < 8; macro++) begin
          held[macro] <= band_sram_rdata[macro][29:0];
        end
      end

      assign bank_word[bank][half] = held;
    end
  end

  // Column assembly: window row w from macro (w + rotate) mod 8, half w / 8
  logic             column_bank;
  logic [1:0] [7:0][9:0] column_value;
  logic       [2:0] column_rotate;

  logic group_bank;

  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      group_bank <= 1'b0;
      column_bank <= 1'b0;
    end else if (near.on && (near.position == 2'd0 || near.index == 7'd0)) begin
      column_bank <= group_bank;
      group_bank <= !group_bank;
    end
  end

  assign column_rotate = record_rotate[next_column.parity];

  // With four lanes a group's read can be late, in the cycle before its first column, which then takes
  // the words straight from the macro output. Only the four-lane build has that bypass: with two lanes
  // no read is late, and every column takes its words from a bank (the first assertion below checks it).
  logic [1:0]            late_half;
  logic [1:0][7:0][29:0] column_word;

  if (LANES != 2) begin : late_read
    logic       next_late;
    logic       read_late;
    logic [1:0] return_late;

    assign next_late = look.on && (look.position == 2'd0 || look.index == 7'd0) && look.parity == next_parity
                       && look.group == next_group;

    always_ff @(posedge clk) begin
      read_late <= next_late;
      return_late <= {return_late[0], read_late};
    end

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        late_half[half] = return_valid[1] && return_late[1] && return_half[1] == half[0];
        for (int macro = 0; macro < 8; macro++) begin
          column_word[half][macro] = late_half[half] ? band_sram_rdata[macro][29:0]
                                                     : bank_word[column_bank][half][macro];
        end
      end
    end
  end else begin : bank_read
    assign late_half = '0;
    assign column_word = bank_word[column_bank];
  end

  // A column takes word position 0 to 2; position 3 never comes and reads the last position too, so
  // that no read passes the end of the 30-bit word
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int macro = 0; macro < 8; macro++) begin
        case (next_column.position)
          2'd0: column_value[half][macro] = column_word[half][macro][9:0];
          2'd1: column_value[half][macro] = column_word[half][macro][19:10];
          default: column_value[half][macro] = column_word[half][macro][29:20];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      fill_data[10 * row +: 10] <= column_value[row / 8][3'(row) + column_rotate];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= next_column.on;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= record_rf_base[next_column.parity] + 5'(next_column.index);
  end

  // Count filled passes; band pair j may be written once j < passes_filled + 40
  always_ff @(posedge clk) begin
    if (rst || strip_start) begin
      passes_filled <= '0;
    end else begin
      if (next_column.on && next_column.index == columns - 7'd1) begin
        passes_filled <= record_row[next_column.parity] + 13'd1;
      end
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

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that every column takes the words of its own group, from the bank or the macro output
  logic [1:0] read_tag_parity;
  logic [1:0] [4:0] read_tag_group;
  logic [1:0][1:0] bank_tag_valid;
  logic [1:0][1:0] bank_tag_parity;
  logic [1:0][1:0] [4:0] bank_tag_group;

  always_ff @(posedge clk) begin
    read_tag_parity <= {read_tag_parity[0], read_parity};
    read_tag_group <= {read_tag_group[0], read_group};
    if (rst || strip_start) begin
      bank_tag_valid <= '0;
    end else if (return_valid[1]) begin
      bank_tag_valid[return_bank[1]][return_half[1]] <= 1'b1;
      bank_tag_parity[return_bank[1]][return_half[1]] <= read_tag_parity[1];
      bank_tag_group[return_bank[1]][return_half[1]] <= read_tag_group[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_seen && next_column.on) begin
      for (int half = 0; half < 2; half++) begin
        if (!late_half[half]) begin
          assert (bank_tag_valid[column_bank][half] && bank_tag_parity[column_bank][half] == next_column.parity
                  && bank_tag_group[column_bank][half] == next_column.group)
            else $error("fill: column %0d of pass parity %0d takes half %0d of another group's words", next_column.index,
                        next_column.parity, half);
        end
      end
    end
  end

  // Check that every group is read in time: two cycles before its first column it is read or reading
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_seen && first_of_group) begin
      assert ((read_parity != soon.parity && !read_pending[soon.parity])
              || (read_parity == soon.parity && (read_group > soon.group || (read_group == soon.group && read_half && read_now))))
        else $error("fill: band words of pass parity %0d group %0d late", soon.parity, soon.group);
    end
  end
`endif

endmodule
