// Output accumulator update
module mla_head_acc (
  input  logic               clk,
  input  logic               rst_n,

  // PV items
  input  logic               pv_valid,
  output logic               pv_ready,
  input  logic [3:0]         pv_row,
  input  logic [5:0]         pv_dim,
  input  logic signed [31:0] pv_acc,
  input  logic [7:0]         pv_vexp,
  input  logic [7:0]         pv_shift,
  input  logic               pv_first,

  // Row sums
  input  logic               rs_valid,
  output logic               rs_ready,
  input  logic [3:0]         rs_row,
  input  logic [11:0]        rs_sum,
  input  logic [7:0]         rs_shift,
  input  logic               rs_first,

  output logic               acc_idle,

  // Accumulator memories, macro m in bits of index m
  output logic [1:0]         acc_en,
  output logic [1:0]         acc_we,
  output logic [15:0]        acc_addr,
  output logic [127:0]       acc_wdata,
  input  logic [127:0]       acc_rdata,

  // Row sum read port
  input  logic [3:0]         l_row,
  output logic [31:0]        l_value
);

  // A row sum passes the converter as rs * 2^(138 - 146)
  localparam int DEPTH = 9;
  localparam logic [7:0] SUM_SCALE = 8'd138;

  // Pair buffer
  logic        lead_valid;
  logic [3:0]  lead_row;
  logic [5:0]  lead_dim;
  logic [31:0] lead_acc;
  logic [7:0]  lead_vexp;
  logic [7:0]  lead_shift;
  logic        lead_first;
  logic        partner_valid;
  logic        partner_half;
  logic [31:0] partner_acc;
  logic        partner_due;

  // Row sum buffer
  logic        sum_valid;
  logic [3:0]  sum_row;
  logic [11:0] sum_value;
  logic [7:0]  sum_shift;
  logic        sum_first;
  logic [3:0]  sum_wait;

  // Lane, one item a position
  logic [DEPTH-1:0] lane_valid;
  logic [DEPTH-1:0] lane_sum;
  logic [DEPTH-1:0] lane_partner;
  logic [3:0]       lane_first;
  logic [DEPTH-1:0] lane_half;
  logic [DEPTH-1:4] lane_negative;
  logic [3:0]       lane_row [DEPTH];
  logic [4:0]       lane_word [DEPTH];
  logic [7:0]       lane_shift [4];
  logic [31:0]      lane_value;
  logic [7:0]       lane_scale;

  logic [31:0] partner_old;
  logic [31:0] fetched_old;
  logic [31:0] addend_old;
  logic [31:0] addend_new;
  logic [31:0] sums [16];
  logic [63:0] write_data;
  logic [7:0]  request_addr [2];

  logic        lead_free;
  logic        partner_free;
  logic        take;
  logic        sum_near;
  logic        sum_ok;
  logic        sum_go;
  logic [DEPTH-2:0] word_hit;
  logic        port_hit;
  logic        pair_ok;
  logic        pair_go;
  logic        read_go;
  logic        write_go;
  logic [3:0]  sum_select;
  logic [63:0] read_word;
  logic [31:0] memory_old;
  logic [31:0] old_value;
  logic [31:0] scaled_old;
  logic [31:0] converted;
  logic [31:0] total;
  logic [31:0] result;

  // Decide what enters the lane. A row sum takes a free slot, or any slot
  // once it has waited 15 cycles, because it shifts the pair cadence and
  // makes later reads meet earlier writes on a macro.
  always_comb begin
    // Position 8 writes in the cycle of the new read, so the macro check
    // below covers it.
    for (int k = 0; k < DEPTH - 1; k++) begin
      word_hit[k] = lane_valid[k] && !lane_sum[k] &&
                    (lane_row[k] == lead_row) && (lane_word[k] == lead_dim[5:1]);
    end
    port_hit = lane_valid[8] && lane_partner[8] && (lane_word[8][0] == lead_dim[1]);
    pair_ok = lead_valid && partner_valid && !partner_due &&
              (lead_first || !(|word_hit || port_hit));
    sum_near = |(lane_valid[5:0] & lane_sum[5:0]);
    sum_ok = sum_valid && !partner_due && !sum_near;
    sum_go = sum_ok && (!pair_ok || sum_wait == 4'd15);
    pair_go = pair_ok && !sum_go;
    read_go = pair_go && !lead_first;
    write_go = lane_valid[8] && lane_partner[8];
  end

  // Accept PV items in pairs and row sums one at a time
  assign lead_free = !lead_valid || pair_go;
  assign partner_free = !partner_valid || partner_due;
  assign pv_ready = lead_free || partner_free;
  assign rs_ready = !sum_valid || sum_go;
  assign take = pv_valid && pv_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      partner_valid <= 1'b0;
      partner_due <= 1'b0;
      sum_valid <= 1'b0;
      sum_wait <= 4'd0;
    end else begin
      if (take && lead_free) begin
        lead_valid <= 1'b1;
      end else if (pair_go) begin
        lead_valid <= 1'b0;
      end
      if (take && !lead_free) begin
        partner_valid <= 1'b1;
      end else if (partner_due) begin
        partner_valid <= 1'b0;
      end
      partner_due <= pair_go;
      if (rs_valid && rs_ready) begin
        sum_valid <= 1'b1;
      end else if (sum_go) begin
        sum_valid <= 1'b0;
      end
      if (sum_valid && !sum_go && sum_wait != 4'd15) begin
        sum_wait <= sum_wait + 4'd1;
      end else if (!sum_valid || sum_go) begin
        sum_wait <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && lead_free) begin
      lead_row <= pv_row;
      lead_dim <= pv_dim;
      lead_acc <= pv_acc;
      lead_vexp <= pv_vexp;
      lead_shift <= pv_shift;
      lead_first <= pv_first;
    end
    if (take && !lead_free) begin
      partner_half <= pv_dim[0];
      partner_acc <= pv_acc;
    end
    if (rs_valid && rs_ready) begin
      sum_row <= rs_row;
      sum_value <= rs_sum;
      sum_shift <= rs_shift;
      sum_first <= rs_first;
    end
  end

  // Load the first lane position and advance the others
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[DEPTH-2:0], partner_due || sum_go || pair_go};
    end
  end

  // The second item of a pair keeps the row, word, shift and scale of the
  // first, which sits in position 0 during that cycle.
  always_ff @(posedge clk) begin
    if (partner_due) begin
      lane_sum[0] <= 1'b0;
      lane_partner[0] <= 1'b1;
      lane_half[0] <= partner_half;
      lane_value <= partner_acc;
    end else if (sum_go) begin
      lane_sum[0] <= 1'b1;
      lane_partner[0] <= 1'b0;
      lane_first[0] <= sum_first;
      lane_half[0] <= 1'b0;
      lane_row[0] <= sum_row;
      lane_word[0] <= 5'd0;
      lane_shift[0] <= sum_shift;
      lane_value <= {20'd0, sum_value};
      lane_scale <= SUM_SCALE;
    end else if (pair_go) begin
      lane_sum[0] <= 1'b0;
      lane_partner[0] <= 1'b0;
      lane_first[0] <= lead_first;
      lane_half[0] <= lead_dim[0];
      lane_row[0] <= lead_row;
      lane_word[0] <= lead_dim[5:1];
      lane_shift[0] <= lead_shift;
      lane_value <= lead_acc;
      lane_scale <= lead_vexp;
    end

    lane_sum[DEPTH-1:1] <= lane_sum[DEPTH-2:0];
    lane_partner[DEPTH-1:1] <= lane_partner[DEPTH-2:0];
    lane_first[3:1] <= lane_first[2:0];
    lane_half[DEPTH-1:1] <= lane_half[DEPTH-2:0];
    for (int k = 1; k < DEPTH; k++) begin
      lane_row[k] <= lane_row[k-1];
      lane_word[k] <= lane_word[k-1];
    end
    lane_shift[1] <= lane_shift[0];
    lane_shift[2] <= lane_shift[1];
    lane_shift[3] <= lane_shift[2];
  end

  // Convert the new term, positions 0 to 3
  mla_fp32_from_int #(
    .BIAS (146)
  ) u_convert (
    .clk    (clk),
    .value  (lane_value),
    .scale  (lane_scale),
    .result (converted)
  );

  // Fetch the old value, position 2
  assign sum_select = (lane_valid[2] && lane_sum[2]) ? lane_row[2] : l_row;
  assign l_value = sums[sum_select];
  assign read_word = lane_word[2][0] ? acc_rdata[127:64] : acc_rdata[63:0];
  assign memory_old = lane_half[2] ? read_word[63:32] : read_word[31:0];

  always_comb begin
    if (lane_sum[2]) begin
      old_value = l_value;
    end else if (lane_partner[2]) begin
      old_value = partner_old;
    end else begin
      old_value = memory_old;
    end
  end

  always_ff @(posedge clk) begin
    partner_old <= lane_half[2] ? read_word[31:0] : read_word[63:32];
    fetched_old <= old_value;
  end

  // Scale the old value, position 3
  mla_fp32_scale u_scale (
    .value  (fetched_old),
    .shift  (lane_shift[3]),
    .result (scaled_old)
  );

  // A first pair adds +0, so only a -0 term needs its sign restored
  always_ff @(posedge clk) begin
    addend_old <= lane_first[3] ? 32'd0 : scaled_old;
    addend_new <= converted;
    lane_negative[4] <= lane_first[3] && converted[31];
    lane_negative[DEPTH-1:5] <= lane_negative[DEPTH-2:4];
  end

  // Add, positions 4 to 8
  mla_fp32_add u_add (
    .clk (clk),
    .a   (addend_old),
    .b   (addend_new),
    .sum (total)
  );

  assign result = {total[31] || lane_negative[8], total[30:0]};

  // Store the result
  always_ff @(posedge clk) begin
    if (lane_valid[8] && lane_sum[8]) begin
      sums[lane_row[8]] <= result;
    end
    if (lane_valid[8] && !lane_sum[8] && lane_half[8]) begin
      write_data[63:32] <= result;
    end
    if (lane_valid[8] && !lane_sum[8] && !lane_half[8]) begin
      write_data[31:0] <= result;
    end
  end

  // Drive the memory ports, a write taking the port before a read
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!rst_n) begin
        acc_en[m] <= 1'b0;
        acc_we[m] <= 1'b0;
      end else if (write_go && lane_word[8][0] == 1'(m)) begin
        acc_en[m] <= 1'b1;
        acc_we[m] <= 1'b1;
      end else if (read_go && lead_dim[1] == 1'(m)) begin
        acc_en[m] <= 1'b1;
        acc_we[m] <= 1'b0;
      end else begin
        acc_en[m] <= 1'b0;
        acc_we[m] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_go && lane_word[8][0] == 1'(m)) begin
        request_addr[m] <= {lane_row[8], lane_word[8][4:1]};
      end else if (read_go && lead_dim[1] == 1'(m)) begin
        request_addr[m] <= {lead_row, lead_dim[5:2]};
      end
    end
  end

  assign acc_addr = {request_addr[1], request_addr[0]};
  assign acc_wdata = {write_data, write_data};
  assign acc_idle = !lead_valid && !partner_valid && !sum_valid && !(|lane_valid) && !(|acc_en);

  // Start the checks once reset has been seen. Before that the state is
  // whatever power-up left, and only the simulator reads this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that PV items come in word pairs
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && take && !lead_free) begin
      assert (pv_row == lead_row && pv_dim[5:1] == lead_dim[5:1] && pv_dim[0] != lead_dim[0] &&
              pv_first == lead_first && pv_shift == lead_shift && pv_vexp == lead_vexp)
        else $error("PV item does not complete the word of the previous one");
    end
  end

endmodule
