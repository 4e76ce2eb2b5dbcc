// Output FIFO, result credits and stream port

module mla_engine_output (
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         busy,

  // result chain from the spine
  input  logic         res_valid,
  input  logic         res_last,
  input  logic [255:0] res_data,

  // credits, first stage of the broadcast
  output logic [3:0]   bc_credit,

  // stream port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [2:0]   out_head,
  output logic         out_last,
  output logic         out_beat
);

  localparam int DEPTH = 8;

  logic [259:0] entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   reserved;
  logic [2:0]   turn_head;
  logic [7:0]   issued;
  logic         out_valid_q;
  logic         pop;
  logic         issue;

  // Store arriving beats
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    mla_clock_gate u_entry_gate (
      .clk    (clk),
      .en     (res_valid && write_pointer == 3'(index)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [259:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {turn_head, res_last, res_data};
    end

    assign entry[index] = word;
  end

  // Move the oldest beat to the port register
  assign out_valid = out_valid_q & rst_port_n;
  assign out_beat = out_valid & out_ready;
  assign pop = (count != 4'd0) && (!out_valid_q || out_beat);

  logic out_clk;

  mla_clock_gate u_out_gate (
    .clk    (clk),
    .en     (pop),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  logic [259:0] oldest;

  assign oldest = entry[read_pointer];

  always_ff @(posedge out_clk) begin
    out_data <= oldest[255:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid_q <= 1'b0;
      out_head <= '0;
      out_last <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        out_valid_q <= 1'b1;
        out_head <= oldest[259:257];
        out_last <= oldest[256];
      end else if (out_beat) begin
        out_valid_q <= 1'b0;
      end
      if (res_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, res_valid} - {3'd0, pop};
    end
  end

  // Grant credits against free entries, 128 to each head in turn. The
  // next head gets none before the last beat of this one has arrived, so
  // two heads never drive the chain at once.
  assign issue = busy && reserved != 4'(DEPTH) && issued != 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reserved <= '0;
      turn_head <= '0;
      issued <= '0;
      bc_credit <= '0;
    end else begin
      reserved <= reserved + {3'd0, issue} - {3'd0, pop};
      if (res_valid && res_last) begin
        turn_head <= turn_head + 3'd1;
        issued <= '0;
      end else if (issue) begin
        issued <= issued + 8'd1;
      end
      bc_credit <= {issue, turn_head};
    end
  end

endmodule
