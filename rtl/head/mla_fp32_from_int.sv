// Integer to FP32 conversion
module mla_fp32_from_int #(
  parameter int BIAS = 146
) (
  input  logic               clk,
  input  logic signed [31:0] value,
  input  logic [7:0]         scale,
  output logic [31:0]        result
);

  // The result is value * 2^(scale - BIAS). It appears three cycles after the
  // operands, straight from the last stage, so the user registers it.

  logic        s1_sign;
  logic [31:0] s1_magnitude;
  logic [7:0]  s1_scale;
  logic        s2_sign;
  logic [31:0] s2_norm;
  logic [4:3]  s2_shift;
  logic [7:0]  s2_scale;
  logic        s3_sign;
  logic        s3_zero;
  logic [30:0] s3_norm;
  logic [4:0]  s3_shift;
  logic [7:0]  s3_scale;

  logic [31:0] norm_16;
  logic [31:0] norm_8;
  logic [31:0] norm_4;
  logic [31:0] norm_2;
  logic [31:0] norm_1;
  logic [4:3]  coarse_shift;
  logic [2:0]  fine_shift;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;

  // Take the magnitude
  always_ff @(posedge clk) begin
    s1_sign <= value[31];
    s1_magnitude <= value[31] ? 32'(-value) : 32'(value);
    s1_scale <= scale;
  end

  // Shift the leading one to bit 31, coarse steps first
  always_comb begin
    coarse_shift[4] = (s1_magnitude[31:16] == 16'd0);
    norm_16 = coarse_shift[4] ? {s1_magnitude[15:0], 16'd0} : s1_magnitude;
    coarse_shift[3] = (norm_16[31:24] == 8'd0);
    norm_8 = coarse_shift[3] ? {norm_16[23:0], 8'd0} : norm_16;
  end

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_norm <= norm_8;
    s2_shift <= coarse_shift;
    s2_scale <= s1_scale;
  end

  always_comb begin
    fine_shift[2] = (s2_norm[31:28] == 4'd0);
    norm_4 = fine_shift[2] ? {s2_norm[27:0], 4'd0} : s2_norm;
    fine_shift[1] = (norm_4[31:30] == 2'd0);
    norm_2 = fine_shift[1] ? {norm_4[29:0], 2'd0} : norm_4;
    fine_shift[0] = !norm_2[31];
    norm_1 = fine_shift[0] ? {norm_2[30:0], 1'b0} : norm_2;
  end

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_zero <= !norm_1[31];
    s3_norm <= norm_1[30:0];
    s3_shift <= {s2_shift, fine_shift};
    s3_scale <= s2_scale;
  end

  // Round to nearest even
  always_comb begin
    guard = s3_norm[7];
    sticky = |s3_norm[6:0];
    round_up = guard && (sticky || s3_norm[8]);
    rounded = {1'b0, s3_norm[30:8]} + {23'd0, round_up};
    exponent = 10'(s3_scale) + 10'(158 - BIAS) - 10'(s3_shift) + 10'(rounded[23]);
  end

  // Flush or saturate
  always_comb begin
    if (s3_zero) begin
      result = 32'd0;
    end else if (exponent[9] || exponent == 10'd0) begin
      result = {s3_sign, 31'd0};
    end else if (exponent > 10'd254) begin
      result = {s3_sign, 31'h7F7FFFFF};
    end else begin
      result = {s3_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
