// Head expansion feed
module mla_head_expand #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // tile control
  input  logic                  start,
  input  logic                  start_buffer,
  output logic                  busy,
  output logic                  latent_done,

  // lane slot
  output logic                  request,
  input  logic                  grant,
  input  logic                  capture_full,

  // weights, scales and latent words
  output logic                  w_rd_en,
  output logic [1:0]            w_rd_group,
  output logic [7:0]            w_rd_row,
  input  logic [127:0]          w_rd_data,
  output logic                  s_rd_en,
  output logic [6:0]            s_rd_word,
  input  logic [63:0]           s_rd_data,
  output logic                  lat_rd_en,
  output logic                  lat_rd_buf,
  output logic                  lat_rd_macro,
  output logic [6:0]            lat_rd_word,
  input  logic [127:0]          lat_rd_data,
  input  logic [31:0]           emax,

  // lane operands
  output logic                  op_valid,
  output logic                  op_clear,
  output logic [7:0]            op_latent,
  output logic [LANES*5-1:0]    op_weight,
  output logic [3:0]            op_shift,
  output logic                  op_drop,

  // finished pass
  output logic                  capture,
  output logic                  capture_pass,
  output logic                  capture_last,
  output logic [3:0]            capture_token,
  output logic [1:0]            capture_group,
  output logic                  capture_buffer
);

  localparam int Passes = 32 / LANES;

  // Count tokens, groups, passes and rows
  logic [3:0] token;
  logic [1:0] group;
  logic       pass;
  logic [7:0] row;
  logic       buffer;
  logic       last_pass;
  logic       last_row;
  logic       last_op;
  logic       pass_pending;
  logic       issue;

  assign last_pass = (Passes == 1) || pass;
  assign last_row = (row == 8'd255);
  assign last_op = (token == 4'd15) && (group == 2'd3) && last_pass && last_row;

  // Hold the last row of a pass until the capture register is free
  assign request = busy && !(last_row && (capture_full || pass_pending));
  assign issue = request && grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      token <= 4'd0;
      group <= 2'd0;
      pass <= 1'b0;
      row <= 8'd0;
      buffer <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      token <= 4'd0;
      group <= 2'd0;
      pass <= 1'b0;
      row <= 8'd0;
      buffer <= start_buffer;
    end else if (issue) begin
      row <= row + 8'd1;
      if (last_row) begin
        pass <= !last_pass;
        if (last_pass) begin
          group <= group + 2'd1;
          if (group == 2'd3) begin
            token <= token + 4'd1;
          end
        end
      end
      if (last_op) begin
        busy <= 1'b0;
      end
    end
  end

  // Issue memory reads
  logic       lat_last;

  assign lat_last = (token == 4'd15) && (group == 2'd3) && last_pass && (row == 8'd240);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_rd_en <= 1'b0;
      s_rd_en <= 1'b0;
      lat_rd_en <= 1'b0;
      latent_done <= 1'b0;
    end else begin
      w_rd_en <= issue;
      s_rd_en <= issue && (row[2:0] == 3'd0);
      lat_rd_en <= issue && (row[3:0] == 4'd0);
      latent_done <= issue && lat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      w_rd_group <= group;
      w_rd_row <= row;
      s_rd_word <= {group, row[7:3]};
      lat_rd_buf <= buffer;
      lat_rd_macro <= row[4];
      lat_rd_word <= {token, row[7:5]};
    end
  end

  // Carry the op through the read, operand, multiply and add stages
  logic [2:0] valid_pipe;
  logic [5:0] end_pipe;
  logic [5:0] pass_pipe;
  logic [2:0] clear_pipe;
  logic [3:0] row_pipe [3];
  logic [3:0] token_pipe [6];
  logic [1:0] group_pipe [6];
  logic       buffer_pipe [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 3'd0;
      end_pipe <= 6'd0;
      pass_pending <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], issue};
      end_pipe <= {end_pipe[4:0], issue && last_row};
      if (issue && last_row) begin
        pass_pending <= 1'b1;
      end else if (end_pipe[5]) begin
        pass_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pass_pipe <= {pass_pipe[4:0], pass};
    clear_pipe <= {clear_pipe[1:0], row == 8'd0};
    row_pipe[0] <= row[3:0];
    token_pipe[0] <= token;
    group_pipe[0] <= group;
    buffer_pipe[0] <= buffer;
    for (int stage = 1; stage < 3; stage++) begin
      row_pipe[stage] <= row_pipe[stage-1];
    end
    for (int stage = 1; stage < 6; stage++) begin
      token_pipe[stage] <= token_pipe[stage-1];
      group_pipe[stage] <= group_pipe[stage-1];
      buffer_pipe[stage] <= buffer_pipe[stage-1];
    end
  end

  // Signal the capture once the last add of a pass is in
  assign capture = end_pipe[5];
  assign capture_pass = pass_pipe[5];
  assign capture_last = (Passes == 1) || pass_pipe[5];
  assign capture_token = token_pipe[5];
  assign capture_group = group_pipe[5];
  assign capture_buffer = buffer_pipe[5];

  logic [3:0] row_operand;
  logic [1:0] group_operand;

  assign row_operand = row_pipe[2];
  assign group_operand = group_pipe[2];

  // Keep the latent and scale words between their reads
  logic [127:0] latent_word;
  logic [63:0]  scale_word;
  logic         latent_load;
  logic         scale_load;
  logic         latent_clk;
  logic         scale_clk;

  assign latent_load = valid_pipe[2] && (row_operand == 4'd0);
  assign scale_load = valid_pipe[2] && (row_operand[2:0] == 3'd0);

  mla_clock_gate u_latent_gate (
    .clk     (clk),
    .en      (latent_load),
    .test_en (scan_en),
    .gclk    (latent_clk)
  );

  mla_clock_gate u_scale_gate (
    .clk     (clk),
    .en      (scale_load),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge latent_clk) begin
    latent_word <= lat_rd_data;
  end

  always_ff @(posedge scale_clk) begin
    scale_word <= s_rd_data;
  end

  // Form the lane operands
  logic [7:0] scale_byte;
  logic       pass_operand;

  assign pass_operand = pass_pipe[2];
  assign op_valid = valid_pipe[2];
  assign op_clear = clear_pipe[2];
  assign op_latent = latent_load ? lat_rd_data[7:0] : latent_word[8*row_operand +: 8];
  assign scale_byte = scale_load ? s_rd_data[7:0] : scale_word[8*row_operand[2:0] +: 8];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    logic [3:0] nibble;
    logic [3:0] magnitude;

    assign nibble = w_rd_data[4*((LANES*32'(pass_operand) + lane) % 32) +: 4];

    // Decode FP4 to twice its value
    always_comb begin
      case (nibble[2:0])
        3'd0: magnitude = 4'd0;
        3'd1: magnitude = 4'd1;
        3'd2: magnitude = 4'd2;
        3'd3: magnitude = 4'd3;
        3'd4: magnitude = 4'd4;
        3'd5: magnitude = 4'd6;
        3'd6: magnitude = 4'd8;
        default: magnitude = 4'd12;
      endcase
    end

    assign op_weight[5*lane +: 5] = nibble[3] ? -{1'b0, magnitude} : {1'b0, magnitude};
  end

  // Turn the row scale into the shared shift
  logic [7:0] scale_mul;
  logic [7:0] emax_mul;
  logic [7:0] distance;

  always_ff @(posedge clk) begin
    scale_mul <= scale_byte;
    emax_mul <= emax[8*group_operand +: 8];
  end

  assign distance = emax_mul - scale_mul;
  assign op_drop = (distance > 8'd11);
  assign op_shift = 4'd11 - distance[3:0];

endmodule
