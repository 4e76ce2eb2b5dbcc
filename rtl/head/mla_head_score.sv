// Head score formation and row maximum
module mla_head_score #(
  parameter int LANES = 32,
  parameter int ROWS  = LANES / 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // row sums from the lanes, with their op
  input  logic                  qk_valid,
  input  logic [ROWS*20-1:0]    qk_sum,
  input  logic [3:0]            qk_token,
  input  logic [2:0]            qk_word,

  // scales and pair state
  input  logic [255:0]          qscale,
  input  logic [1023:0]         kv_scale,
  input  logic                  buffer,
  input  logic [3:0]            row_base,
  input  logic                  diagonal,
  input  logic                  first,

  // row group control
  input  logic                  group_start,
  output logic                  group_done,
  input  logic                  pop,
  output logic [23:0]           score_head,
  output logic [ROWS*19-1:0]    reference_exponent,
  output logic [ROWS*8-1:0]     rescale,
  output logic [ROWS-1:0]       row_valid
);

  localparam int Scores = 16 * ROWS;
  localparam int Groups = 16 / ROWS;
  localparam int CountBits = $clog2(Scores + 1);

  // Accumulate the block dots over four words
  logic signed [19:0] dot [ROWS][2];
  logic               dots_ready;
  logic [3:0]         dots_token;

  always_ff @(posedge clk) begin
    if (qk_valid) begin
      for (int row = 0; row < ROWS; row++) begin
        dot[row][qk_word[2]] <= ((qk_word[1:0] == 2'd0) ? 20'sd0 : dot[row][qk_word[2]])
                              + signed'(qk_sum[20*row +: 20]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dots_ready <= 1'b0;
    end else begin
      dots_ready <= qk_valid && (qk_word == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (qk_valid) begin
      dots_token <= qk_token;
    end
  end

  // Hand the rows of one key to the score pipeline one a cycle
  logic signed [19:0] queue_dot [ROWS][2];
  logic [ROWS-1:0]    queue_valid;
  logic [3:0]         queue_token;
  logic [3:0]         queue_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (dots_ready) begin
      queue_valid <= '1;
    end else begin
      queue_valid <= queue_valid >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (dots_ready) begin
      queue_dot <= dot;
      queue_token <= dots_token;
      queue_row <= row_base;
    end else if (queue_valid[0]) begin
      for (int row = 0; row < ROWS - 1; row++) begin
        queue_dot[row] <= queue_dot[row+1];
      end
      queue_row <= queue_row + 4'd1;
    end
  end

  // Form the block shifts from the query and key scales
  logic               form_valid;
  logic signed [19:0] form_dot [2];
  logic [5:0]         form_drop [2];
  logic [3:0]         form_row;
  logic [3:0]         form_token;
  logic [9:0]         scale_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
    end else begin
      form_valid <= queue_valid[0];
    end
  end

  // Shift each dot up by 24 and then down by 24 - sh, with sh held to -20 .. 24
  for (genvar block = 0; block < 2; block++) begin : g_form
    assign scale_sum[block] = 10'(qscale[8*(2*queue_row + block) +: 8])
                            + 10'(kv_scale[8*(64*buffer + 4*queue_token + block) +: 8]);
  end

  always_ff @(posedge clk) begin
    form_row <= queue_row;
    form_token <= queue_token;
    for (int block = 0; block < 2; block++) begin
      form_dot[block] <= queue_dot[0][block];
      if (scale_sum[block] >= 10'd272) begin
        form_drop[block] <= 6'd0;
      end else if (scale_sum[block] <= 10'd228) begin
        form_drop[block] <= 6'd44;
      end else begin
        form_drop[block] <= 6'(10'd272 - scale_sum[block]);
      end
    end
  end

  // Scale each block dot by its power of two
  logic               shift_valid;
  logic signed [43:0] shift_part [2];
  logic [3:0]         shift_row;
  logic [3:0]         shift_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= form_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_row <= form_row;
    shift_token <= form_token;
    for (int block = 0; block < 2; block++) begin
      shift_part[block] <= signed'({form_dot[block], 24'd0}) >>> form_drop[block];
    end
  end

  // Clamp each part to 24 bits
  logic               part_valid;
  logic signed [23:0] part [2];
  logic [3:0]         part_row;
  logic [3:0]         part_token;

  function automatic logic signed [23:0] clamp_part(input logic signed [43:0] value);
    if (value > 44'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -44'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_row <= shift_row;
    part_token <= shift_token;
    for (int block = 0; block < 2; block++) begin
      part[block] <= clamp_part(shift_part[block]);
    end
  end

  // Add the parts and clamp the score
  logic               score_valid;
  logic signed [23:0] score;
  logic signed [24:0] total;
  logic [$clog2(ROWS)-1:0] score_row;
  logic               score_masked;

  assign total = 25'(part[0]) + 25'(part[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_row <= part_row[$clog2(ROWS)-1:0];
    score_masked <= diagonal && (part_token > part_row);
    if (total > 25'sd8388607) begin
      score <= 24'sd8388607;
    end else if (total < -25'sd8388608) begin
      score <= -24'sd8388608;
    end else begin
      score <= total[23:0];
    end
  end

  // Keep the running row maximum, one compare-and-select a cycle
  logic signed [23:0] row_max [ROWS];
  logic [ROWS-1:0]    max_valid;
  logic [$clog2(ROWS)-1:0] local_row;
  logic signed [23:0] current_max;
  logic               current_valid;
  logic               take;
  logic signed [23:0] stored_max [Groups][ROWS];

  assign local_row = score_row;
  assign current_max = row_max[local_row];
  assign current_valid = max_valid[local_row];
  assign take = score_valid && !score_masked && (!current_valid || score > current_max);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_valid <= '0;
    end else if (group_start) begin
      max_valid <= first ? '0 : '1;
    end else if (take) begin
      max_valid[local_row] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      row_max <= stored_max[0];
    end else if (take) begin
      row_max[local_row] <= score;
    end
  end

  // Store the scores of the row group in arrival order
  logic [23:0]          store [Scores];
  logic [CountBits-1:0] stored;
  logic                 store_clk;
  logic                 finish;

  mla_clock_gate u_store_gate (
    .clk     (clk),
    .en      (score_valid || pop),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int entry = 0; entry < Scores - 1; entry++) begin
      store[entry] <= store[entry+1];
    end
    store[Scores-1] <= score;
  end

  assign score_head = store[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      finish <= 1'b0;
      group_done <= 1'b0;
    end else begin
      finish <= score_valid && (stored == CountBits'(Scores - 1));
      if (group_start) begin
        stored <= '0;
        group_done <= 1'b0;
      end else begin
        if (score_valid) begin
          stored <= stored + 1'b1;
        end
        if (finish) begin
          group_done <= 1'b1;
        end
      end
    end
  end

  // Close the row group with its reference exponents, rescales and stored maxima
  logic stored_clk;

  mla_clock_gate u_max_gate (
    .clk     (clk),
    .en      (finish),
    .test_en (scan_en),
    .gclk    (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    for (int slot = 0; slot < Groups - 1; slot++) begin
      stored_max[slot] <= stored_max[slot+1];
    end
    stored_max[Groups-1] <= row_max;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_close
    logic signed [17:0] new_high;
    logic signed [17:0] old_high;
    logic signed [18:0] difference;

    assign new_high = 18'(row_max[row] >>> 6);
    assign old_high = 18'(stored_max[0][row] >>> 6);
    assign difference = 19'(new_high) - 19'(old_high);

    always_ff @(posedge clk) begin
      if (finish) begin
        reference_exponent[19*row +: 19] <= 19'(new_high) + 19'sd1;
        row_valid[row] <= max_valid[row];
        if (!max_valid[row] || first) begin
          rescale[8*row +: 8] <= 8'd0;
        end else if (difference > 19'sd255) begin
          rescale[8*row +: 8] <= 8'd255;
        end else begin
          rescale[8*row +: 8] <= difference[7:0];
        end
      end
    end
  end

endmodule
