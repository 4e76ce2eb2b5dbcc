// Head PV flush and row sums
module mla_head_flush #(
  parameter int LANES = 32,
  parameter int ROWS  = LANES / 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // PV accumulators of one word group
  input  logic                  pv_start,
  input  logic [2:0]            pv_word,
  input  logic [3:0]            row_base,
  input  logic                  first,
  input  logic [LANES*32-1:0]   pv_bank,
  input  logic [15:0]           value_exponent,
  input  logic [ROWS*8-1:0]     rescale,
  output logic                  pv_busy,

  // row sums of one row group
  input  logic                  rs_start,
  input  logic [ROWS*12-1:0]    row_sum,
  output logic                  rs_busy,

  // items for the accumulator
  output logic                  pv_valid,
  input  logic                  pv_ready,
  output logic [3:0]            pv_row,
  output logic [5:0]            pv_dim,
  output logic [31:0]           pv_acc,
  output logic [7:0]            pv_vexp,
  output logic [7:0]            pv_shift,
  output logic                  pv_first,
  output logic                  rs_valid,
  input  logic                  rs_ready,
  output logic [3:0]            rs_row,
  output logic [11:0]           rs_sum,
  output logic [7:0]            rs_shift,
  output logic                  rs_first
);

  localparam int LaneBits = $clog2(LANES);
  localparam int RowBits = $clog2(ROWS);

  // Walk the lanes of the bank
  logic                running;
  logic [LaneBits-1:0] lane;
  logic [2:0]          word;
  logic                take;
  logic [RowBits-1:0]  lane_row;

  assign take = running && (!pv_valid || pv_ready);
  assign lane_row = lane[LaneBits-1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      lane <= '0;
    end else if (pv_start) begin
      running <= 1'b1;
      lane <= '0;
    end else if (take) begin
      lane <= lane + 1'b1;
      if (lane == LaneBits'(LANES - 1)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pv_start) begin
      word <= pv_word;
    end
  end

  assign pv_busy = running;

  // Present one item at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pv_valid <= 1'b0;
    end else if (take) begin
      pv_valid <= 1'b1;
    end else if (pv_ready) begin
      pv_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pv_row <= row_base + 4'(lane_row);
      pv_dim <= {word, lane[2:0]};
      pv_acc <= pv_bank[32*lane +: 32];
      pv_vexp <= value_exponent[8*word[2] +: 8];
      pv_shift <= rescale[8*lane_row +: 8];
      pv_first <= first;
    end
  end

  // Send the row sums of the group
  logic               rs_running;
  logic [RowBits-1:0] rs_index;
  logic               rs_take;

  assign rs_take = rs_running && (!rs_valid || rs_ready);
  assign rs_busy = rs_running || rs_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_running <= 1'b0;
      rs_index <= '0;
    end else if (rs_start) begin
      rs_running <= 1'b1;
      rs_index <= '0;
    end else if (rs_take) begin
      rs_index <= rs_index + 1'b1;
      if (rs_index == RowBits'(ROWS - 1)) begin
        rs_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else if (rs_take) begin
      rs_valid <= 1'b1;
    end else if (rs_ready) begin
      rs_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rs_take) begin
      rs_row <= row_base + 4'(rs_index);
      rs_sum <= row_sum[12*rs_index +: 12];
      rs_shift <= rescale[8*rs_index +: 8];
      rs_first <= first;
    end
  end

endmodule
