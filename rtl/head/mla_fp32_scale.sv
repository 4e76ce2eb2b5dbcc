// FP32 scale by a power of two
module mla_fp32_scale (
  input  logic [31:0] value,
  input  logic [7:0]  shift,
  output logic [31:0] result
);

  // The result is value * 2^-shift. A zero keeps its sign, and a result below
  // 2^-126 becomes zero of the same sign.

  logic [8:0] exponent;

  assign exponent = {1'b0, value[30:23]} - {1'b0, shift};

  always_comb begin
    if (exponent[8] || exponent == 9'd0) begin
      result = {value[31], 31'd0};
    end else begin
      result = {value[31], exponent[7:0], value[22:0]};
    end
  end

endmodule
