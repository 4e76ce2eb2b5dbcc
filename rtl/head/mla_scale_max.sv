// Largest weight scale of each group
module mla_scale_max (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_valid,
  input  logic        slice_first,
  input  logic [1:0]  slice_group,
  input  logic [63:0] slice,
  output logic [7:0]  emax [4]
);

  logic       pair_valid;
  logic       pair_first;
  logic [1:0] pair_group;
  logic [7:0] pair_max [2];
  logic [7:0] quad_max [4];
  logic [7:0] half_max [2];
  logic [7:0] slice_max;
  logic [7:0] group_max;

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // Reduce eight scales to two
  for (genvar i = 0; i < 4; i++) begin : g_quad
    assign quad_max[i] = larger(slice[16*i+7:16*i], slice[16*i+15:16*i+8]);
  end

  assign half_max[0] = larger(quad_max[0], quad_max[1]);
  assign half_max[1] = larger(quad_max[2], quad_max[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_group <= 2'd0;
      pair_max[0] <= 8'd0;
      pair_max[1] <= 8'd0;
    end else begin
      pair_valid <= slice_valid;
      pair_first <= slice_first;
      pair_group <= slice_group;
      pair_max[0] <= half_max[0];
      pair_max[1] <= half_max[1];
    end
  end

  // Merge into the running maximum
  assign slice_max = larger(pair_max[0], pair_max[1]);
  assign group_max = pair_first ? slice_max : larger(emax[pair_group], slice_max);

  // Keep the maxima through a core reset, as the weights are kept
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      emax[pair_group] <= group_max;
    end
  end

endmodule
