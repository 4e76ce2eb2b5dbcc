// Output drain
module mla_head_drain #(
  parameter int PRODUCTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_start,
  output logic         drained,
  input  logic         credit,

  // Result beats
  output logic         res_valid,
  output logic         res_last,
  output logic [255:0] res_data,

  // Accumulator memory reads, macro m in bits of index m
  output logic [1:0]   acc_en,
  output logic [15:0]  acc_addr,
  input  logic [127:0] acc_rdata,

  // Row sum read port
  output logic [3:0]   l_row,
  input  logic [31:0]  l_value
);

  // PRODUCTS values a cycle, 2 (one macro a cycle) or 4 (both macros)
  localparam int DEPTH = 6;
  localparam int STEPS = 8 / PRODUCTS;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int WIDTH = 32 * PRODUCTS;

  logic [7:0]  credits;
  logic [4:0]  recip_next;
  logic        recip_parity;
  logic [31:0] row_scales [2];
  logic [1:0]  row_ready;
  logic [6:0]  issue_beat;
  logic [STEP_BITS-1:0] issue_step;
  logic        issue_busy;
  logic        issue_end;
  logic [7:0]  request_addr;

  logic [DEPTH-1:0] tag_valid;
  logic [DEPTH-1:0] tag_last;
  logic [STEP_BITS-1:0] tag_step [DEPTH];
  logic [DEPTH-1:0] tag_end;
  logic [2:0]       tag_parity;

  logic [WIDTH-1:0] operand;
  logic [31:0]      row_scale;
  logic [WIDTH-1:0] products;
  logic [WIDTH-1:0] read_words;
  logic             last_step;

  logic        recip_busy;
  logic        recip_done;
  logic [31:0] recip_result;
  logic        recip_go;
  logic        beat_go;
  logic        read_go;

  // Start a row's reciprocal once the row two before it has been read
  assign recip_go = !drained && !recip_busy && !recip_next[4] &&
                    (recip_next <= {1'b0, issue_beat[6:3]} + 5'd1);
  assign l_row = recip_next[3:0];

  mla_fp32_recip u_recip (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (recip_go),
    .value  (l_value),
    .busy   (recip_busy),
    .done   (recip_done),
    .result (recip_result)
  );

  always_ff @(posedge clk) begin
    if (recip_go) begin
      recip_parity <= recip_next[0];
    end
    if (recip_done) begin
      row_scales[recip_parity] <= recip_result;
    end
  end

  // Count credits
  assign beat_go = !drained && !issue_busy && !issue_end && (credits != 8'd0) &&
                   row_ready[issue_beat[3]];
  assign read_go = beat_go || issue_busy;
  assign last_step = (issue_step == STEP_BITS'(STEPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8'd0;
    end else begin
      credits <= credits + 8'(credit) - 8'(beat_go);
    end
  end

  // Step through rows, beats and reads of a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
      recip_next <= 5'd0;
      row_ready <= 2'b00;
      issue_beat <= 7'd0;
      issue_step <= '0;
      issue_busy <= 1'b0;
      issue_end <= 1'b0;
    end else if (drained) begin
      if (drain_start) begin
        drained <= 1'b0;
        recip_next <= 5'd0;
        row_ready <= 2'b00;
        issue_beat <= 7'd0;
        issue_step <= '0;
        issue_busy <= 1'b0;
        issue_end <= 1'b0;
      end
    end else begin
      if (res_valid && res_last) begin
        drained <= 1'b1;
      end
      if (recip_go) begin
        recip_next <= recip_next + 5'd1;
      end
      if (recip_done) begin
        row_ready[recip_parity] <= 1'b1;
      end
      if (read_go) begin
        issue_step <= issue_step + 1'b1;
        issue_busy <= !last_step;
        if (last_step) begin
          issue_beat <= issue_beat + 7'd1;
          issue_end <= (issue_beat == 7'd127);
          if (issue_beat[2:0] == 3'd7) begin
            row_ready[issue_beat[3]] <= 1'b0;
          end
        end
      end
    end
  end

  // Read the words of a beat, both macros at once or one after the other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_en <= 2'b00;
    end else if (PRODUCTS == 4) begin
      acc_en <= {2{read_go}};
    end else begin
      acc_en <= {read_go && issue_step[0], read_go && !issue_step[0]};
    end
    if (read_go) begin
      request_addr <= {issue_beat, issue_step[STEP_BITS-1]};
    end
  end

  assign acc_addr = {request_addr, request_addr};

  // Follow each read to the result beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[DEPTH-2:0], last_step};
    tag_end <= {tag_end[DEPTH-2:0], issue_beat == 7'd127};
    tag_parity <= {tag_parity[1:0], issue_beat[3]};
    tag_step[0] <= issue_step;
    for (int k = 1; k < DEPTH; k++) begin
      tag_step[k] <= tag_step[k-1];
    end
  end

  // Take the read words and the row's reciprocal, position 2
  if (PRODUCTS == 4) begin : g_both
    assign read_words = acc_rdata;
  end else begin : g_one
    assign read_words = tag_step[2][0] ? acc_rdata[127:64] : acc_rdata[63:0];
  end

  always_ff @(posedge clk) begin
    operand <= read_words;
    row_scale <= row_scales[tag_parity[2]];
  end

  // Multiply, positions 3 to 5
  for (genvar i = 0; i < PRODUCTS; i++) begin : g_product
    mla_fp32_mul u_mul (
      .clk     (clk),
      .a       (operand[32*i +: 32]),
      .b       (row_scale),
      .product (products[32*i +: 32])
    );
  end

  // Fill the beat and send it with its last read
  always_ff @(posedge clk) begin
    // Decode the step into fixed slices. A slice at a variable offset is
    // written back by netlist tools as a select below bit 0, which some
    // simulators read as zero.
    for (int step = 0; step < STEPS; step++) begin
      if (tag_valid[5] && tag_step[5] == STEP_BITS'(step)) begin
        res_data[WIDTH*step +: WIDTH] <= products;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= tag_valid[5] && tag_last[5];
      res_last <= tag_valid[5] && tag_last[5] && tag_end[5];
    end
  end

endmodule
