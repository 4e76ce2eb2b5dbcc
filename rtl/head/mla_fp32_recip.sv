// FP32 reciprocal
module mla_fp32_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] value,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  // Two quotient bits a cycle. The operand is taken with start, and done
  // follows 15 cycles later. A zero operand gives the largest finite value.

  localparam int STEPS = 13;

  logic        sign;
  logic [7:0]  exponent_in;
  logic [23:0] divisor;
  logic [25:0] divisor_3;
  logic [24:0] remainder;
  logic [25:0] quotient;
  logic [3:0]  step;

  logic [25:0] doubled;
  logic        fits_1;
  logic        fits_2;
  logic        fits_3;
  logic [1:0]  digit;
  logic [23:0] reduced;
  logic        exact;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic [31:0] rounded_result;

  // Track the division
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 4'(STEPS));
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (busy && step == 4'(STEPS)) begin
        busy <= 1'b0;
      end
    end
  end

  // Take the largest multiple of the divisor that fits
  always_comb begin
    doubled = {remainder, 1'b0};
    fits_1 = (doubled >= {2'b00, divisor});
    fits_2 = (doubled >= {1'b0, divisor, 1'b0});
    fits_3 = (doubled >= divisor_3);
    if (fits_3) begin
      digit = 2'd3;
      reduced = 24'(doubled - divisor_3);
    end else if (fits_2) begin
      digit = 2'd2;
      reduced = 24'(doubled - {1'b0, divisor, 1'b0});
    end else if (fits_1) begin
      digit = 2'd1;
      reduced = 24'(doubled - {2'b00, divisor});
    end else begin
      digit = 2'd0;
      reduced = doubled[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      sign <= value[31];
      exponent_in <= value[30:23];
      divisor <= {1'b1, value[22:0]};
      divisor_3 <= {2'b01, value[22:0]} + {1'b1, value[22:0], 1'b0};
      remainder <= 25'h0800000;
      quotient <= 26'd0;
      step <= 4'd0;
    end else if (busy && step != 4'(STEPS)) begin
      remainder <= {reduced, 1'b0};
      quotient <= {quotient[23:0], digit};
      step <= step + 4'd1;
    end
  end

  // Round to nearest even
  always_comb begin
    exact = quotient[25];
    fraction = quotient[24] ? quotient[23:1] : 23'd0;
    guard = quotient[24] && quotient[0];
    sticky = (remainder != 25'd0);
    round_up = guard && (sticky || fraction[0]);
    rounded = {1'b0, fraction} + {23'd0, round_up};
    exponent = 10'd253 + 10'(exact) - 10'(exponent_in) + 10'(rounded[23]);
  end

  // Flush a result below the normal range
  always_comb begin
    if (exponent_in == 8'd0) begin
      rounded_result = {sign, 31'h7F7FFFFF};
    end else if (exponent[9] || exponent == 10'd0) begin
      rounded_result = {sign, 31'd0};
    end else begin
      rounded_result = {sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == 4'(STEPS)) begin
      result <= rounded_result;
    end
  end

endmodule
