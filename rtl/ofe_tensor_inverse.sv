// Tensor unit: regularized inverse

module ofe_tensor_inverse (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               in_valid,
  input  logic [18:0]        a,
  input  logic signed [19:0] b,
  input  logic [18:0]        d,
  output logic               out_valid,
  output logic [63:0]        out_tensor
);

  // Stop the pipeline while the unit stalls
  logic pipe_clock;

  ofe_clock_gate gate (
    .clk(clk),
    .enable(advance || rst),
    .scan_en(scan_en),
    .gclk(pipe_clock)
  );

  // Track the valid items
  logic [6:0] valid;

  always_ff @(posedge pipe_clock) begin
    if (rst) begin
      valid <= 7'd0;
    end else begin
      valid <= {valid[5:0], in_valid};
    end
  end

  assign out_valid = valid[6];

  // Form the partial products of a d and b^2, and scale a, d and -b (stage 1)
  // The scale is 2^(19 - L), which turns the final rnd(x q, L + 6) into a fixed rnd(x' q, 25).
  // L is taken from a | d, which has the same bit length as max(a, d).
  // b^2 is formed from the squares of its two halves and their product.
  logic [18:0]        either;
  logic [4:0]         lead;
  logic signed [9:0]  b_high;
  logic [9:0]         b_low;
  logic signed [19:0] negated;

  assign either = a | d;
  assign b_high = b[19:10];
  assign b_low = b[9:0];
  assign negated = -b;

  always_comb begin
    lead = 5'd18;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (either[bit_index]) begin
        lead = 5'(18 - bit_index);
      end
    end
  end

  logic [27:0]        ad_high;
  logic [28:0]        ad_low;
  logic [19:0]        bb_high;
  logic signed [20:0] bb_middle;
  logic [19:0]        bb_low;
  logic [4:0]         lead_1;
  logic [18:0]        a_1;
  logic [18:0]        d_1;
  logic signed [19:0] nb_1;

  always_ff @(posedge pipe_clock) begin
    ad_high <= 28'(a) * 28'(d[18:10]);
    ad_low <= 29'(a) * 29'(d[9:0]);
    bb_high <= 20'(b_high) * 20'(b_high);
    bb_middle <= 21'(b_high) * 21'($signed({1'b0, b_low}));
    bb_low <= 20'(b_low) * 20'(b_low);
    lead_1 <= lead;
    a_1 <= a << lead;
    d_1 <= d << lead;
    nb_1 <= negated <<< lead;
  end

  // Add up det = a d - b^2 (stage 2)
  logic signed [40:0] determinant;

  assign determinant = (41'(ad_high) <<< 10) + 41'(ad_low)
                       - (41'(bb_high) <<< 20) - (41'(bb_middle) <<< 11) - 41'(bb_low);

  logic               positive_2;
  logic [37:0]        det_2;
  logic [4:0]         lead_2;
  logic [18:0]        a_2_n;
  logic [18:0]        d_2_n;
  logic [19:0]        nb_2_n;

  always_ff @(posedge pipe_clock) begin
    positive_2 <= determinant > 41'sd0;
    det_2 <= determinant[37:0];
    lead_2 <= lead_1;
    a_2_n <= ~a_1;
    d_2_n <= ~d_1;
    nb_2_n <= ~nb_1;
  end

  // Normalize det to bit 37 and form E = k + 17 - L (stage 3)
  // With k = 37 - zeros and L = 19 - lead, E is 35 - zeros + lead, from -2 to 53.
  logic [37:0] normal;
  logic [5:0]  zeros;

  always_comb begin
    normal = det_2;
    zeros = 6'd0;
    for (int level = 5; level >= 0; level--) begin
      if ((normal & ~({38{1'b1}} >> (1 << level))) == '0) begin
        normal = normal << (1 << level);
        zeros = zeros | 6'(1 << level);
      end
    end
  end

  logic               positive_3;
  logic [24:0]        mantissa_3;
  logic signed [6:0]  exponent_3;
  logic [18:0]        a_3;
  logic [18:0]        d_3;
  logic [19:0]        nb_3;

  always_ff @(posedge pipe_clock) begin
    positive_3 <= positive_2;
    mantissa_3 <= normal[37:13];
    exponent_3 <= 7'sd35 - 7'($signed({1'b0, zeros})) + 7'($signed({1'b0, lead_2}));
    a_3 <= ~a_2_n;
    d_3 <= ~d_2_n;
    nb_3 <= ~nb_2_n;
  end

  // Round the mantissa to 24 bits and take its reciprocal (stages 4 to 6)
  // Each stage of the operand delay holds the complement of the stage before it, because the kit's
  // flip-flops have an inverting output only. A plain copy would need an inverter per bit.
  logic [23:0]        m;
  logic [23:0]        q_6;
  logic [2:0]         positive_delay;
  logic [6:0]         exponent_delay [3];
  logic [18:0]        a_delay [3];
  logic [18:0]        d_delay [3];
  logic [19:0]        nb_delay [3];

  assign m = mantissa_3 == '1 ? 24'hFFFFFF : 24'((25'(mantissa_3) + 25'd1) >> 1);

  ofe_recip recip (
    .clk(pipe_clock),
    .m(m),
    .q(q_6)
  );

  always_ff @(posedge pipe_clock) begin
    positive_delay <= {positive_delay[1:0], positive_3};
    exponent_delay[0] <= ~exponent_3;
    a_delay[0] <= ~a_3;
    d_delay[0] <= ~d_3;
    nb_delay[0] <= ~nb_3;
    for (int stage = 1; stage < 3; stage++) begin
      exponent_delay[stage] <= ~exponent_delay[stage - 1];
      a_delay[stage] <= ~a_delay[stage - 1];
      d_delay[stage] <= ~d_delay[stage - 1];
      nb_delay[stage] <= ~nb_delay[stage - 1];
    end
  end

  // Multiply the scaled operands by both halves of q (stage 7)
  // The high half's product starts at bit 12, so bits 11:0 of the low half's product only matter
  // to the rounding of a negative -b q, as a flag that they are not all zero.
  logic [18:0]        a_6;
  logic [18:0]        d_6;
  logic signed [19:0] nb_6;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0]        dq_low;
  logic [30:0]        aq_low;
  logic signed [32:0] bq_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_6 = ~a_delay[2];
  assign d_6 = ~d_delay[2];
  assign nb_6 = $signed(~nb_delay[2]);
  assign dq_low = 31'(d_6) * 31'(q_6[11:0]);
  assign aq_low = 31'(a_6) * 31'(q_6[11:0]);
  assign bq_low = 33'(nb_6) * 33'($signed({1'b0, q_6[11:0]}));

  logic               positive_7;
  logic [6:0]         exponent_7;
  logic [30:0]        dq_high_7;
  logic [30:0]        aq_high_7;
  logic signed [31:0] bq_high_7;
  logic [18:0]        dq_low_7;
  logic [18:0]        aq_low_7;
  logic signed [20:0] bq_low_7;
  logic               bq_sticky_7;
  logic               negative_7;

  always_ff @(posedge pipe_clock) begin
    positive_7 <= positive_delay[2];
    exponent_7 <= exponent_delay[2];
    dq_high_7 <= 31'(d_6) * 31'(q_6[23:12]);
    aq_high_7 <= 31'(a_6) * 31'(q_6[23:12]);
    bq_high_7 <= 32'(nb_6) * 32'($signed({1'b0, q_6[23:12]}));
    dq_low_7 <= dq_low[30:12];
    aq_low_7 <= aq_low[30:12];
    bq_low_7 <= bq_low[32:12];
    bq_sticky_7 <= bq_low[11:0] != '0;
    negative_7 <= nb_6 < 20'sd0;
  end

  // Round by 25 bits and saturate to 18 bits (stage 8)
  // Counted from bit 12, the rounding adds 2^12, or 2^12 - 1 and the flag for a negative -b q.
  // The products are below 2^42, so i00 and i11 saturate only where they round up to 2^17.
  // A determinant of zero or below leaves the whole inverse tensor zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0]        total_00;
  logic [30:0]        total_11;
  logic signed [32:0] total_01;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]        inverse_00;
  logic [17:0]        inverse_11;
  logic [17:0]        inverse_01;
  logic signed [19:0] rounded_01;
  logic signed [9:0]  exponent;

  assign total_00 = dq_high_7 + 31'(dq_low_7) + 31'd4096;
  assign total_11 = aq_high_7 + 31'(aq_low_7) + 31'd4096;
  assign total_01 = 33'(bq_high_7) + 33'(bq_low_7)
                    + (negative_7 ? 33'sd4095 + 33'($signed({1'b0, bq_sticky_7})) : 33'sd4096);
  assign rounded_01 = total_01[32:13];
  assign inverse_00 = total_00[30] ? 18'h1FFFF : {1'b0, total_00[29:13]};
  assign inverse_11 = total_11[30] ? 18'h1FFFF : {1'b0, total_11[29:13]};
  assign exponent = 10'(~$signed(exponent_7));

  always_comb begin
    if (rounded_01 > 20'sd131071) begin
      inverse_01 = 18'h1FFFF;
    end else if (rounded_01 < -20'sd131072) begin
      inverse_01 = 18'h20000;
    end else begin
      inverse_01 = rounded_01[17:0];
    end
  end

  assign out_tensor = positive_7 ? {exponent, inverse_11, inverse_01, inverse_00} : 64'd0;

endmodule
