// FP32 multiplier
module mla_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // The product appears two cycles after the operands, straight from the
  // last stage, so the user registers it. Operands are normal numbers or zeros.

  logic        a_zero;
  logic        b_zero;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  logic        s1_sign;
  logic        s1_zero;
  logic [8:0]  s1_exponent;
  logic [31:0] s1_part_low;
  logic [31:0] s1_part_mid;
  logic [31:0] s1_part_high;

  logic [47:0] full;

  logic        s2_sign;
  logic        s2_zero;
  logic [8:0]  s2_exponent;
  logic [25:0] s2_top;
  logic        s2_sticky;

  logic        carry_out;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;

  // Form three partial products of 24 x 8 bits
  always_comb begin
    a_zero = (a[30:23] == 8'd0);
    b_zero = (b[30:23] == 8'd0);
    a_mantissa = {!a_zero, a[22:0]};
    b_mantissa = {!b_zero, b[22:0]};
  end

  always_ff @(posedge clk) begin
    s1_sign <= a[31] ^ b[31];
    s1_zero <= a_zero || b_zero;
    s1_exponent <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
    s1_part_low <= a_mantissa * b_mantissa[7:0];
    s1_part_mid <= a_mantissa * b_mantissa[15:8];
    s1_part_high <= a_mantissa * b_mantissa[23:16];
  end

  // Sum the partial products
  assign full = {16'd0, s1_part_low} + {8'd0, s1_part_mid, 8'd0} + {s1_part_high, 16'd0};

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
    s2_exponent <= s1_exponent;
    s2_top <= full[47:22];
    s2_sticky <= |full[21:0];
  end

  // Normalize and round to nearest even
  always_comb begin
    carry_out = s2_top[25];
    fraction = carry_out ? s2_top[24:2] : s2_top[23:1];
    guard = carry_out ? s2_top[1] : s2_top[0];
    sticky = s2_sticky || (carry_out && s2_top[0]);
    round_up = guard && (sticky || fraction[0]);
    rounded = {1'b0, fraction} + {23'd0, round_up};
    exponent = 10'(s2_exponent) - 10'd127 + 10'(carry_out) + 10'(rounded[23]);
  end

  // Flush or saturate
  always_comb begin
    if (s2_zero || exponent[9] || exponent == 10'd0) begin
      product = {s2_sign, 31'd0};
    end else if (exponent > 10'd254) begin
      product = {s2_sign, 31'h7F7FFFFF};
    end else begin
      product = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
