// Head lane array
module mla_head_lanes #(
  parameter int LANES = 32,
  parameter int ROWS  = LANES / 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // expansion operands, operand stage
  input  logic                  exp_valid,
  input  logic                  exp_clear,
  input  logic [7:0]            exp_latent,
  input  logic [LANES*5-1:0]    exp_weight,

  // attention operands, operand stage
  input  logic                  att_valid,
  input  logic                  att_pv,
  input  logic                  att_clear,
  input  logic [LANES*9-1:0]    att_a,
  input  logic [63:0]           att_word,

  // shared shift, multiply stage
  input  logic [3:0]            exp_shift,
  input  logic                  exp_drop,
  input  logic [3:0]            att_shift,
  input  logic                  att_drop,

  // results
  output logic [LANES*32-1:0]   exp_acc,
  output logic [LANES*32-1:0]   pv_acc,
  output logic                  qk_valid,
  output logic [ROWS*20-1:0]    qk_sum
);

  localparam logic [1:0] ModeExpand = 2'd1;
  localparam logic [1:0] ModeScore = 2'd2;
  localparam logic [1:0] ModeValue = 2'd3;

  // Carry the op down the stages
  logic       valid_mul;
  logic [1:0] mode_mul;
  logic       clear_mul;
  logic       valid_add;
  logic [1:0] mode_add;
  logic       clear_add;
  logic [3:0] shift_add;
  logic       drop_add;

  logic [1:0] mode_op;
  logic       valid_op;

  assign valid_op = exp_valid || att_valid;

  always_comb begin
    if (exp_valid) begin
      mode_op = ModeExpand;
    end else if (att_pv) begin
      mode_op = ModeValue;
    end else begin
      mode_op = ModeScore;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_mul <= 1'b0;
      valid_add <= 1'b0;
    end else begin
      valid_mul <= valid_op;
      valid_add <= valid_mul;
    end
  end

  always_ff @(posedge clk) begin
    mode_mul <= mode_op;
    clear_mul <= exp_valid ? exp_clear : att_clear;
    mode_add <= mode_mul;
    clear_add <= clear_mul;
    shift_add <= (mode_mul == ModeExpand) ? exp_shift : att_shift;
    drop_add <= (mode_mul == ModeExpand) ? exp_drop : att_drop;
  end

  // Build each lane
  logic [LANES-1:0]        zero_add;
  logic signed [16:0]      product_add [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [8:0]  operand_a;
    logic signed [7:0]  operand_b;
    logic               zero_op;
    logic               zero_mul;
    logic signed [8:0]  a_mul;
    logic signed [7:0]  b_mul;
    logic signed [16:0] product;
    logic signed [16:0] product_held;
    logic               operand_clk;
    logic               product_clk;
    logic               exp_clk;
    logic               pv_clk;
    logic               exp_en;
    logic               pv_en;
    logic               skip;
    logic signed [31:0] term;
    logic signed [31:0] previous;
    logic signed [31:0] sum;
    logic signed [31:0] exp_value;
    logic signed [31:0] pv_value;

    // Select operands
    assign operand_a = exp_valid ? 9'(signed'(exp_latent)) : att_a[9*lane +: 9];
    assign operand_b = exp_valid ? 8'(signed'(exp_weight[5*lane +: 5])) : att_word[8*(lane % 8) +: 8];
    assign zero_op = !valid_op || (operand_a == 9'd0) || (operand_b == 8'd0);

    // Hold operands of an idle or zero lane
    mla_clock_gate u_operand_gate (
      .clk     (clk),
      .en      (!zero_op),
      .test_en (scan_en),
      .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      a_mul <= operand_a;
      b_mul <= operand_b;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        zero_mul <= 1'b1;
      end else begin
        zero_mul <= zero_op;
      end
    end

    // Multiply
    assign product = a_mul * b_mul;

    mla_clock_gate u_product_gate (
      .clk     (clk),
      .en      (!zero_mul),
      .test_en (scan_en),
      .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_held <= product;
    end

    assign product_add[lane] = product_held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        zero_add[lane] <= 1'b1;
      end else begin
        zero_add[lane] <= zero_mul;
      end
    end

    // Shift and accumulate. A gated lane adds zero, never its held product.
    assign skip = zero_add[lane] || drop_add;
    assign term = skip ? 32'sd0 : (32'(product_add[lane]) <<< shift_add);
    assign previous = clear_add ? 32'sd0 : ((mode_add == ModeValue) ? pv_value : exp_value);
    assign sum = previous + term;

    assign exp_en = valid_add && (mode_add == ModeExpand) && (clear_add || !skip);
    assign pv_en = valid_add && (mode_add == ModeValue) && (clear_add || !skip);

    mla_clock_gate u_exp_gate (
      .clk     (clk),
      .en      (exp_en),
      .test_en (scan_en),
      .gclk    (exp_clk)
    );

    mla_clock_gate u_pv_gate (
      .clk     (clk),
      .en      (pv_en),
      .test_en (scan_en),
      .gclk    (pv_clk)
    );

    always_ff @(posedge exp_clk) begin
      exp_value <= sum;
    end

    always_ff @(posedge pv_clk) begin
      pv_value <= sum;
    end

    assign exp_acc[32*lane +: 32] = exp_value;
    assign pv_acc[32*lane +: 32] = pv_value;
  end

  // Sum eight products a query row
  logic qk_en;
  logic qk_clk;

  assign qk_en = valid_add && (mode_add == ModeScore);

  mla_clock_gate u_score_gate (
    .clk     (clk),
    .en      (qk_en),
    .test_en (scan_en),
    .gclk    (qk_clk)
  );

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic signed [19:0] row_sum;

    always_comb begin
      row_sum = 20'sd0;
      for (int index = 0; index < 8; index++) begin
        if (!zero_add[8*row + index]) begin
          row_sum = row_sum + 20'(product_add[8*row + index]);
        end
      end
    end

    always_ff @(posedge qk_clk) begin
      qk_sum[20*row +: 20] <= row_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qk_valid <= 1'b0;
    end else begin
      qk_valid <= qk_en;
    end
  end

endmodule
