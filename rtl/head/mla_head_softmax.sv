// Head softmax
module mla_head_softmax #(
  parameter int LANES = 32,
  parameter int ROWS  = LANES / 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // row group state
  input  logic                  start,
  input  logic [3:0]            row_base,
  input  logic                  diagonal,
  input  logic [ROWS*19-1:0]    reference_exponent,
  input  logic [ROWS-1:0]       row_valid,
  input  logic [23:0]           score_head,
  output logic                  pop,
  output logic                  done,
  output logic [ROWS*12-1:0]    row_sum,

  // probabilities for PV
  input  logic                  rotate,
  output logic [ROWS*8-1:0]     p_head
);

  localparam int Scores = 16 * ROWS;
  localparam int RowBits = $clog2(ROWS);
  localparam int CountBits = $clog2(Scores);

  // Pop the stored scores in arrival order: key, then row
  logic                 running;
  logic [CountBits-1:0] count;
  logic [RowBits-1:0]   pop_row;
  logic [3:0]           pop_token;

  assign pop = running;
  assign pop_row = count[RowBits-1:0];
  assign pop_token = 4'(count >> RowBits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
    end else if (running) begin
      count <= count + 1'b1;
      if (count == CountBits'(Scores - 1)) begin
        running <= 1'b0;
      end
    end
  end

  // Measure the distance to the reference exponent
  logic signed [19:0] distance;
  logic signed [18:0] row_reference;
  logic               hidden;
  logic               exponent_valid;
  logic               exponent_last;
  logic               exponent_zero;
  logic [3:0]         exponent_shift;
  logic [5:0]         exponent_fraction;
  logic [RowBits-1:0] exponent_row;

  assign row_reference = signed'(reference_exponent[19*pop_row +: 19]);
  assign distance = 20'(row_reference) - 20'(signed'(score_head) >>> 6);
  assign hidden = (diagonal && (pop_token > row_base + 4'(pop_row))) || !row_valid[pop_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
      exponent_last <= 1'b0;
    end else begin
      exponent_valid <= running;
      exponent_last <= running && (count == CountBits'(Scores - 1));
    end
  end

  always_ff @(posedge clk) begin
    exponent_zero <= hidden || (distance > 20'sd9);
    exponent_shift <= distance[3:0];
    exponent_fraction <= score_head[5:0];
    exponent_row <= pop_row;
  end

  // Look up 2^(f/64)
  logic [8:0]         lut_value;
  logic               table_valid;
  logic               table_last;
  logic               table_zero;
  logic [3:0]         table_shift;
  logic [8:0]         table_value;
  logic [RowBits-1:0] table_row;

  always_comb begin
    case (exponent_fraction)
      6'd0: lut_value = 9'd256;
      6'd1: lut_value = 9'd259;
      6'd2: lut_value = 9'd262;
      6'd3: lut_value = 9'd264;
      6'd4: lut_value = 9'd267;
      6'd5: lut_value = 9'd270;
      6'd6: lut_value = 9'd273;
      6'd7: lut_value = 9'd276;
      6'd8: lut_value = 9'd279;
      6'd9: lut_value = 9'd282;
      6'd10: lut_value = 9'd285;
      6'd11: lut_value = 9'd288;
      6'd12: lut_value = 9'd292;
      6'd13: lut_value = 9'd295;
      6'd14: lut_value = 9'd298;
      6'd15: lut_value = 9'd301;
      6'd16: lut_value = 9'd304;
      6'd17: lut_value = 9'd308;
      6'd18: lut_value = 9'd311;
      6'd19: lut_value = 9'd314;
      6'd20: lut_value = 9'd318;
      6'd21: lut_value = 9'd321;
      6'd22: lut_value = 9'd325;
      6'd23: lut_value = 9'd328;
      6'd24: lut_value = 9'd332;
      6'd25: lut_value = 9'd336;
      6'd26: lut_value = 9'd339;
      6'd27: lut_value = 9'd343;
      6'd28: lut_value = 9'd347;
      6'd29: lut_value = 9'd350;
      6'd30: lut_value = 9'd354;
      6'd31: lut_value = 9'd358;
      6'd32: lut_value = 9'd362;
      6'd33: lut_value = 9'd366;
      6'd34: lut_value = 9'd370;
      6'd35: lut_value = 9'd374;
      6'd36: lut_value = 9'd378;
      6'd37: lut_value = 9'd382;
      6'd38: lut_value = 9'd386;
      6'd39: lut_value = 9'd391;
      6'd40: lut_value = 9'd395;
      6'd41: lut_value = 9'd399;
      6'd42: lut_value = 9'd403;
      6'd43: lut_value = 9'd408;
      6'd44: lut_value = 9'd412;
      6'd45: lut_value = 9'd417;
      6'd46: lut_value = 9'd421;
      6'd47: lut_value = 9'd426;
      6'd48: lut_value = 9'd431;
      6'd49: lut_value = 9'd435;
      6'd50: lut_value = 9'd440;
      6'd51: lut_value = 9'd445;
      6'd52: lut_value = 9'd450;
      6'd53: lut_value = 9'd454;
      6'd54: lut_value = 9'd459;
      6'd55: lut_value = 9'd464;
      6'd56: lut_value = 9'd470;
      6'd57: lut_value = 9'd475;
      6'd58: lut_value = 9'd480;
      6'd59: lut_value = 9'd485;
      6'd60: lut_value = 9'd490;
      6'd61: lut_value = 9'd496;
      6'd62: lut_value = 9'd501;
      default: lut_value = 9'd506;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_last <= 1'b0;
    end else begin
      table_valid <= exponent_valid;
      table_last <= exponent_last;
    end
  end

  always_ff @(posedge clk) begin
    table_zero <= exponent_zero;
    table_shift <= exponent_shift;
    table_value <= lut_value;
    table_row <= exponent_row;
  end

  // Round to the 8-bit probability
  logic [9:0]         biased;
  logic               prob_valid;
  logic               prob_last;
  logic [7:0]         prob;
  logic [RowBits-1:0] prob_row;

  assign biased = 10'(table_value) + (10'd1 << (table_shift - 4'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prob_valid <= 1'b0;
      prob_last <= 1'b0;
    end else begin
      prob_valid <= table_valid;
      prob_last <= table_last;
    end
  end

  always_ff @(posedge clk) begin
    prob <= table_zero ? 8'd0 : 8'(biased >> table_shift);
    prob_row <= table_row;
  end

  // Sum the rows and store the probabilities
  logic [ROWS*8-9:0]  gather;
  logic [ROWS*8-1:0]  word;
  logic               push;
  logic [ROWS*8-1:0]  store [16];
  logic               store_clk;

  assign word = {prob, gather};
  assign push = prob_valid && (prob_row == RowBits'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (prob_valid) begin
      gather <= word[ROWS*8-1:8];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_sum
    always_ff @(posedge clk) begin
      if (start) begin
        row_sum[12*row +: 12] <= 12'd0;
      end else if (prob_valid && (prob_row == RowBits'(row))) begin
        row_sum[12*row +: 12] <= row_sum[12*row +: 12] + 12'(prob);
      end
    end
  end

  mla_clock_gate u_store_gate (
    .clk     (clk),
    .en      (push || rotate),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int entry = 0; entry < 15; entry++) begin
      store[entry] <= store[entry+1];
    end
    store[15] <= push ? word : store[0];
  end

  assign p_head = store[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= prob_valid && prob_last;
    end
  end

endmodule
