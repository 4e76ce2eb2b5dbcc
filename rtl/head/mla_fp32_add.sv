// FP32 adder
module mla_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // The sum appears four cycles after the operands, straight from the last
  // stage, so the user registers it. Operands are normal numbers or zeros.

  logic        a_zero;
  logic        b_zero;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;

  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [23:0] s1_small;
  logic [4:0]  s1_distance;

  logic [25:0] shifted;
  logic [23:0] lost_mask;
  logic        lost;

  logic        s2_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exponent;
  logic [23:0] s2_large;
  logic [26:0] s2_aligned;

  logic [27:0] total;

  logic        s3_sign;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_total;

  logic [27:0] norm_16;
  logic [27:0] norm_8;
  logic [27:0] norm_4;
  logic [27:0] norm_2;
  logic [27:0] norm_1;
  logic [4:0]  shift;

  logic        s4_sign;
  logic        s4_zero;
  logic [7:0]  s4_exponent;
  logic [4:0]  s4_shift;
  logic [22:0] s4_fraction;
  logic        s4_guard;
  logic        s4_sticky;

  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;

  // Order the operands by magnitude
  always_comb begin
    a_zero = (a[30:23] == 8'd0);
    b_zero = (b[30:23] == 8'd0);
    a_magnitude = a_zero ? 31'd0 : a[30:0];
    b_magnitude = b_zero ? 31'd0 : b[30:0];
    a_larger = (a_magnitude >= b_magnitude);
    a_minus_b = a[30:23] - b[30:23];
    b_minus_a = b[30:23] - a[30:23];
    distance = a_larger ? a_minus_b : b_minus_a;
  end

  always_ff @(posedge clk) begin
    s1_sign <= a_larger ? a[31] : b[31];
    s1_subtract <= a[31] ^ b[31];
    s1_exponent <= a_larger ? a[30:23] : b[30:23];
    s1_large <= a_larger ? {!a_zero, a[22:0]} : {!b_zero, b[22:0]};
    s1_small <= a_larger ? {!b_zero, b[22:0]} : {!a_zero, a[22:0]};
    s1_distance <= (distance > 8'd31) ? 5'd31 : distance[4:0];
  end

  // Align the smaller operand and keep a sticky bit
  always_comb begin
    shifted = {s1_small, 2'd0} >> s1_distance;
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = (6'(i) + 6'd3 <= 6'(s1_distance));
    end
    lost = |(s1_small & lost_mask);
  end

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_exponent <= s1_exponent;
    s2_large <= s1_large;
    s2_aligned <= {shifted, lost};
  end

  // Add or subtract the magnitudes
  assign total = {1'b0, s2_large, 3'd0} + ({1'b0, s2_aligned} ^ {28{s2_subtract}}) + 28'(s2_subtract);

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_exponent <= s2_exponent;
    s3_total <= total;
  end

  // Shift the leading one to bit 27
  always_comb begin
    shift[4] = (s3_total[27:12] == 16'd0);
    norm_16 = shift[4] ? {s3_total[11:0], 16'd0} : s3_total;
    shift[3] = (norm_16[27:20] == 8'd0);
    norm_8 = shift[3] ? {norm_16[19:0], 8'd0} : norm_16;
    shift[2] = (norm_8[27:24] == 4'd0);
    norm_4 = shift[2] ? {norm_8[23:0], 4'd0} : norm_8;
    shift[1] = (norm_4[27:26] == 2'd0);
    norm_2 = shift[1] ? {norm_4[25:0], 2'd0} : norm_4;
    shift[0] = !norm_2[27];
    norm_1 = shift[0] ? {norm_2[26:0], 1'b0} : norm_2;
  end

  always_ff @(posedge clk) begin
    s4_sign <= s3_sign;
    s4_zero <= !norm_1[27];
    s4_exponent <= s3_exponent;
    s4_shift <= shift;
    s4_fraction <= norm_1[26:4];
    s4_guard <= norm_1[3];
    s4_sticky <= |norm_1[2:0];
  end

  // Round to nearest even
  always_comb begin
    round_up = s4_guard && (s4_sticky || s4_fraction[0]);
    rounded = {1'b0, s4_fraction} + {23'd0, round_up};
    exponent = 10'(s4_exponent) + 10'd1 - 10'(s4_shift) + 10'(rounded[23]);
  end

  // Flush or saturate, and give an exact zero a plus sign
  always_comb begin
    if (s4_zero) begin
      sum = 32'd0;
    end else if (exponent[9] || exponent == 10'd0) begin
      sum = {s4_sign, 31'd0};
    end else if (exponent > 10'd254) begin
      sum = {s4_sign, 31'h7F7FFFFF};
    end else begin
      sum = {s4_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
