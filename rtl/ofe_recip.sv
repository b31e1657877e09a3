// Reciprocal of a mantissa in [1, 2)

module ofe_recip (
  input  logic        clk,
  input  logic [23:0] m,
  output logic [23:0] q
);

  // Build the seed table, round(2^21 / (1024 + i + 0.5)) - 1024
  function automatic logic [10239:0] seed_table();
    logic [10239:0] entries;
    int divisor;
    int seed;
    for (int index = 0; index < 1024; index++) begin
      divisor = 2049 + 2 * index;
      seed = ((1 << 23) + divisor) / (2 * divisor);
      entries[10 * index +: 10] = 10'(seed - 1024);
    end
    return entries;
  endfunction

  localparam logic [10239:0] SEED_TABLE = seed_table();

  // Look up the seed
  logic [9:0]  seed_1;
  logic [23:0] m_1;

  always_ff @(posedge clk) begin
    seed_1 <= SEED_TABLE[10 * m[22:13] +: 10];
    m_1 <= m;
  end

  // Estimate m times the seed, near 1 with 23 fraction bits
  // For every m the estimate lies within 2^23 +- 6,100 (the unit test sweeps all of them), so only
  // its low 14 bits are kept, as a signed difference to 2^23. The seed is delayed complemented,
  // because the kit's flip-flops have an inverting output only.
  logic [9:0]         seed_2_n;
  logic signed [13:0] deviation_2;

  always_ff @(posedge clk) begin
    seed_2_n <= ~seed_1;
    deviation_2 <= 14'((35'(m_1) * 35'({1'b1, seed_1}) + 35'd1024) >> 11);
  end

  // Apply one Newton step, seed * (2 - estimate), as seed * 2^12 - seed * deviation / 2^11
  // The result never exceeds 2^23, so the final min() needs no logic.
  logic [10:0]        seed_2;
  logic signed [25:0] step;

  assign seed_2 = {1'b1, ~seed_2_n};
  assign step = 26'sd1024 - 26'($signed({1'b0, seed_2}) * deviation_2);

  always_ff @(posedge clk) begin
    q <= {1'b0, seed_2, 12'd0} + 24'(step >>> 11);
  end

endmodule
