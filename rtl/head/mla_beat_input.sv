// Head beat input stage
module mla_beat_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   head_id,
  input  logic         bc_valid,
  input  logic [2:0]   bc_kind,
  input  logic [2:0]   bc_head,
  input  logic [8:0]   bc_addr,
  input  logic [255:0] bc_data,
  output logic [255:0] beat_data,
  output logic [8:0]   beat_addr,
  output logic [1:0]   beat_part,
  output logic         latent_take,
  output logic         qscale_take,
  output logic         query_write,
  output logic         wscale_write,
  output logic         weight_write
);

  localparam logic [2:0] KindLatent = 3'd0;
  localparam logic [2:0] KindQuery = 3'd1;
  localparam logic [2:0] KindQscale = 3'd2;
  localparam logic [2:0] KindWeight = 3'd3;
  localparam logic [2:0] KindWscale = 3'd4;

  logic       valid_q;
  logic [2:0] kind_q;
  logic [2:0] head_q;
  logic [1:0] part;
  logic [1:0] part_next;
  logic       mine;
  logic       take;
  logic       active;
  logic       paced;
  logic       last_part;
  logic       hold;
  logic       beat_clk;

  // Decode the registered beat
  assign mine = (kind_q == KindLatent) || (head_q == head_id);
  assign take = valid_q && (part == 2'd0) && mine;
  assign active = take || (part != 2'd0);
  assign paced = (kind_q == KindQuery) || (kind_q == KindWeight) || (kind_q == KindWscale);
  assign last_part = (kind_q == KindWeight) ? (part == 2'd1) : (part == 2'd3);
  assign part_next = (active && paced && !last_part) ? part + 2'd1 : 2'd0;
  assign hold = part_next != 2'd0;

  assign latent_take = take && (kind_q == KindLatent);
  assign qscale_take = take && (kind_q == KindQscale);
  assign query_write = active && (kind_q == KindQuery);
  assign wscale_write = active && (kind_q == KindWscale);
  assign weight_write = active && (kind_q == KindWeight);
  assign beat_part = part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      part <= 2'd0;
    end else begin
      valid_q <= bc_valid;
      part <= part_next;
    end
  end

  // Keep a paced beat until its last word is written
  mla_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (!hold),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    kind_q <= bc_kind;
    head_q <= bc_head;
    beat_addr <= bc_addr;
    beat_data <= bc_data;
  end

  // Start the checks once reset has been seen. Before that the state is
  // whatever power-up left, and only the simulator reads this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the beat spacing that the engine keeps
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(hold && bc_valid && ((bc_kind == KindLatent) || (bc_head == head_id))));
    end
  end

endmodule
