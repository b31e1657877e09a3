// Warp register file

module ofe_warp_rf #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,

  input  logic                   fill_valid,
  input  logic             [4:0] fill_slot,
  input  logic           [159:0] fill_data,

  input  logic [LANES-1:0] [3:0] rd_row,
  input  logic [LANES-1:0] [4:0] rd_slot,
  output logic [LANES-1:0][39:0] rd_quad
);

  localparam int SETS = 4 / LANES;
  localparam int BANK_ROWS = 3 * SETS;

  // Columns, each written whole through its own clock gate
  logic [159:0] storage [32];

  for (genvar slot = 0; slot < 32; slot++) begin : columns
    logic         column_clock;
    logic [159:0] column_data;

    ofe_clock_gate u_gate (
      .clk     (clk),
      .enable  (fill_valid && fill_slot == 5'(slot)),
      .scan_en (scan_en),
      .gclk    (column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_data <= fill_data;
    end

    assign storage[slot] = column_data;
  end

  // Read ports
  for (genvar port = 0; port < LANES; port++) begin : ports
    // The port reads window rows from 9 - 3k up, where k is the last iteration that its lane serves.
    localparam int ROW_LOW = 9 - 3 * (port + 4 - LANES);

    logic       [4:0] row_index [2];
    logic       [3:0] column_index [2];
    logic [BANK_ROWS-1:0] row_hit [2];
    logic      [15:0] column_hit [2];
    logic       [9:0] bank_value [2][2];
    logic       [9:0] bank_data [2][2];
    logic             top_odd;
    logic             left_odd;
    logic      [39:0] quad;

    // Bank decode
    // The top row and the left column come from the banks of their own parity, the other row and
    // column from the banks of the opposite parity.
    assign row_index[0] = (5'(rd_row[port]) + 5'd1) >> 1;
    assign row_index[1] = 5'(rd_row[port]) >> 1;
    assign column_index[0] = rd_slot[port][4:1] + 4'(rd_slot[port][0]);
    assign column_index[1] = rd_slot[port][4:1];

    always_comb begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int row = 0; row < BANK_ROWS; row++) begin
          row_hit[parity][row] = row_index[parity] == 5'((ROW_LOW + ((ROW_LOW + parity) % 2) + 2 * row) / 2);
        end
        for (int column = 0; column < 16; column++) begin
          column_hit[parity][column] = column_index[parity] == 4'(column);
        end
      end
    end

    // Row and column multiplexers within each bank, on the storage of the address cycle
    always_comb begin
      for (int row_parity = 0; row_parity < 2; row_parity++) begin
        for (int column_parity = 0; column_parity < 2; column_parity++) begin
          bank_value[row_parity][column_parity] = '0;
          for (int row = 0; row < BANK_ROWS; row++) begin
            for (int column = 0; column < 16; column++) begin
              if (row_hit[row_parity][row] && column_hit[column_parity][column]) begin
                bank_value[row_parity][column_parity] |= storage[2 * column + column_parity][10 * (ROW_LOW + ((ROW_LOW + row_parity) % 2) + 2 * row) +: 10];
              end
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_data <= bank_value;
      top_odd <= rd_row[port][0];
      left_odd <= rd_slot[port][0];
    end

    // Quad order
    // The middle register holds the complement, so that the inverted outputs of the kit's flip-flops
    // feed the next stage directly.
    always_ff @(posedge clk) begin
      quad[9:0] <= ~bank_data[top_odd][left_odd];
      quad[19:10] <= ~bank_data[top_odd][!left_odd];
      quad[29:20] <= ~bank_data[!top_odd][left_odd];
      quad[39:30] <= ~bank_data[!top_odd][!left_odd];
      rd_quad[port] <= ~quad;
    end
  end

endmodule
