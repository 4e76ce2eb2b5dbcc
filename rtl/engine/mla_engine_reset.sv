// Core reset control

module mla_engine_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port_n,
  output logic rst_core_n
);

  logic rst_sync_n;
  logic rst_edge_n;

  // Synchronize the release
  mla_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_sync(rst_sync_n)
  );

  // Put both edges of the core reset on clk edges, so an asynchronous
  // assertion never reaches in_ready or out_valid inside a cycle
  always_ff @(posedge clk) begin
    rst_edge_n <= rst_sync_n;
    rst_port_n <= rst_edge_n;
  end

  // Release the logic behind the ports one cycle after the ports
  always_ff @(posedge clk) begin
    rst_core_n <= rst_port_n;
  end

endmodule
