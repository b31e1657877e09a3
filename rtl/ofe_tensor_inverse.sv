// Tensor unit: regularized inverse

module ofe_tensor_inverse (
  input  logic               clk,
  input  logic               rst,
  input  logic               advance,
  input  logic               in_valid,
  input  logic [18:0]        a,
  input  logic signed [19:0] b,
  input  logic [18:0]        d,
  output logic               out_valid,
  output logic [63:0]        out_tensor
);

  // Position of the highest set bit, or 0
  function automatic logic [5:0] top_bit(input logic [37:0] value);
    logic [5:0] position;
    position = 6'd0;
    for (int bit_index = 0; bit_index < 38; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  // Valid bits
  logic [8:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 9'd0;
    end else if (advance) begin
      valid <= {valid[7:0], in_valid};
    end
  end

  assign out_valid = valid[8];

  // Form partial products of a d and b^2, the larger of a and d, and -b (stage 1)
  logic [27:0]        ad_high;
  logic [28:0]        ad_low;
  logic signed [29:0] bb_high;
  logic signed [30:0] bb_low;
  logic [18:0]        larger_1;
  logic [18:0]        a_1;
  logic [18:0]        d_1;
  logic signed [19:0] nb_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      ad_high <= 28'(a) * 28'(d[18:10]);
      ad_low <= 29'(a) * 29'(d[9:0]);
      bb_high <= 30'(b) * 30'($signed(b[19:10]));
      bb_low <= 31'(b) * 31'($signed({1'b0, b[9:0]}));
      larger_1 <= a >= d ? a : d;
      a_1 <= a;
      d_1 <= d;
      nb_1 <= -b;
    end
  end

  // Add up the determinant and find the bit length L of max(a, d) (stage 2)
  logic signed [39:0] determinant;
  logic               positive_2;
  logic [37:0]        det_2;
  logic [4:0]         length_2;
  logic [18:0]        a_2;
  logic [18:0]        d_2;
  logic signed [19:0] nb_2;

  assign determinant = (40'(ad_high) <<< 10) + 40'(ad_low) - (40'(bb_high) <<< 10) - 40'(bb_low);

  always_ff @(posedge clk) begin
    if (advance) begin
      positive_2 <= determinant > 40'sd0;
      det_2 <= determinant[37:0];
      length_2 <= larger_1 == 19'd0 ? 5'd1 : 5'(top_bit(38'(larger_1))) + 5'd1;
      a_2 <= a_1;
      d_2 <= d_1;
      nb_2 <= nb_1;
    end
  end

  // Find k = floor(log2 det) and scale a, d and -b by 2^(19 - L) (stage 3)
  // Scaling here turns the final rnd(x q, L + 6) into a fixed rnd(x' q, 25).
  logic [5:0]         k_3;
  logic [37:0]        det_3;
  logic               positive_3;
  logic [4:0]         length_3;
  logic [18:0]        a_3;
  logic [18:0]        d_3;
  logic signed [19:0] nb_3;
  logic [4:0]         scale;

  assign scale = 5'd19 - length_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      k_3 <= top_bit(det_2);
      det_3 <= det_2;
      positive_3 <= positive_2;
      length_3 <= length_2;
      a_3 <= a_2 << scale;
      d_3 <= d_2 << scale;
      nb_3 <= nb_2 <<< scale;
    end
  end

  // Normalize det to a mantissa in [1, 2) with 23 fraction bits, and form E = k + 17 - L (stage 4)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0]        normalized;
  logic [25:0]        mantissa_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]        m_4;
  logic [9:0]         exponent_4;
  logic               positive_4;
  logic [18:0]        a_4;
  logic [18:0]        d_4;
  logic signed [19:0] nb_4;

  assign normalized = det_3 << (6'd37 - k_3);
  assign mantissa_rounded = {1'b0, normalized[37:13]} + 26'd1;

  always_ff @(posedge clk) begin
    if (advance) begin
      m_4 <= mantissa_rounded[25] ? 24'hFFFFFF : mantissa_rounded[24:1];
      exponent_4 <= 10'(k_3) + 10'd17 - 10'(length_3);
      positive_4 <= positive_3;
      a_4 <= a_3;
      d_4 <= d_3;
      nb_4 <= nb_3;
    end
  end

  // Take the reciprocal, with the operands delayed beside it (stages 5 to 7)
  logic [23:0]        q_7;
  logic [9:0]         exponent_delay [3];
  logic [2:0]         positive_delay;
  logic [18:0]        a_delay [3];
  logic [18:0]        d_delay [3];
  logic signed [19:0] nb_delay [3];

  ofe_recip recip (
    .clk(clk),
    .enable(advance),
    .m(m_4),
    .q(q_7)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      exponent_delay[0] <= exponent_4;
      positive_delay <= {positive_delay[1:0], positive_4};
      a_delay[0] <= a_4;
      d_delay[0] <= d_4;
      nb_delay[0] <= nb_4;
      for (int stage = 1; stage < 3; stage++) begin
        exponent_delay[stage] <= exponent_delay[stage - 1];
        a_delay[stage] <= a_delay[stage - 1];
        d_delay[stage] <= d_delay[stage - 1];
        nb_delay[stage] <= nb_delay[stage - 1];
      end
    end
  end

  // Multiply by the high and low halves of q (stage 8)
  logic [30:0]        dq_high;
  logic [30:0]        dq_low;
  logic [30:0]        aq_high;
  logic [30:0]        aq_low;
  logic signed [31:0] bq_high;
  logic signed [31:0] bq_low;
  logic               negative_8;
  logic [9:0]         exponent_8;
  logic               positive_8;

  always_ff @(posedge clk) begin
    if (advance) begin
      dq_high <= 31'(d_delay[2]) * 31'(q_7[23:12]);
      dq_low <= 31'(d_delay[2]) * 31'(q_7[11:0]);
      aq_high <= 31'(a_delay[2]) * 31'(q_7[23:12]);
      aq_low <= 31'(a_delay[2]) * 31'(q_7[11:0]);
      bq_high <= 32'(nb_delay[2]) * 32'($signed({1'b0, q_7[23:12]}));
      bq_low <= 32'(nb_delay[2]) * 32'($signed({1'b0, q_7[11:0]}));
      negative_8 <= nb_delay[2] < 20'sd0;
      exponent_8 <= exponent_delay[2];
      positive_8 <= positive_delay[2];
    end
  end

  // Round x' q by 25 bits and saturate to 18 bits (stage 9)
  // A determinant of zero or below leaves the whole inverse tensor zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [42:0]        total_00;
  logic [42:0]        total_11;
  logic signed [43:0] total_01;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]        inverse_00;
  logic [17:0]        inverse_11;
  logic [17:0]        inverse_01;

  assign total_00 = (43'(dq_high) << 12) + 43'(dq_low) + 43'h1000000;
  assign total_11 = (43'(aq_high) << 12) + 43'(aq_low) + 43'h1000000;
  assign total_01 = (44'(bq_high) <<< 12) + 44'(bq_low) + (negative_8 ? 44'sh0FFFFFF : 44'sh1000000);

  assign inverse_00 = total_00[42] ? 18'h1FFFF : {1'b0, total_00[41:25]};
  assign inverse_11 = total_11[42] ? 18'h1FFFF : {1'b0, total_11[41:25]};

  always_comb begin
    if (total_01[43:42] == 2'b01) begin
      inverse_01 = 18'h1FFFF;
    end else if (total_01[43:42] == 2'b10) begin
      inverse_01 = 18'h20000;
    end else begin
      inverse_01 = total_01[42:25];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (positive_8) begin
        out_tensor <= {exponent_8, inverse_11, inverse_01, inverse_00};
      end else begin
        out_tensor <= 64'd0;
      end
    end
  end

endmodule
