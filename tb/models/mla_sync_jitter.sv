// Synchronizer with capture jitter
module mla_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] deferred = '0;
  bit seeded = 1'b0;

  always @(posedge clk) begin
    int unsigned seed;
    int unsigned path_hash;
    string path;

    // Seed this instance from +sync_seed and its own path
    if (!seeded) begin
      seeded = 1'b1;
      if ($value$plusargs("sync_seed=%d", seed)) begin
        path = $sformatf("%m");
        path_hash = 32'd2166136261;
        foreach (path[i]) begin
          path_hash = (path_hash ^ path[i]) * 32'd16777619;
        end
        process::self().srandom(seed ^ path_hash);
      end
    end

    // A first stage that resolves to the old value takes a changed bit
    // one edge later. Each change is delayed at most once, so a level
    // still arrives within three edges.
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== first_stage[i] && !deferred[i] && $urandom_range(1, 0) == 1) begin
        deferred[i] <= 1'b1;
      end else begin
        first_stage[i] <= d[i];
        deferred[i] <= 1'b0;
      end
    end
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
